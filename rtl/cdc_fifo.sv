// Flop FIFO between two clock domains with Gray-coded pointers.
module cdc_fifo #(
  parameter int WIDTH = 11,
  parameter int DEPTH = 16
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst_n,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_full,
  output logic [$clog2(DEPTH):0] wr_count,
  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;
  localparam int SPAN      = 2 * DEPTH;

  // A pointer counts 0 to 2*DEPTH-1 and is coded as the Gray code of the count
  // plus OFFSET. That span sits symmetrically about 2**ADDR_BITS in the
  // reflected code, so the wrap changes one bit for any even depth. XOR with
  // the code of OFFSET makes the reset code zero.
  localparam logic [PTR_BITS-1:0] OFFSET      = PTR_BITS'((1 << ADDR_BITS) - DEPTH);
  localparam logic [PTR_BITS-1:0] OFFSET_GRAY = OFFSET ^ (OFFSET >> 1);

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] count);
    logic [PTR_BITS-1:0] shifted;
    shifted = count + OFFSET;
    return shifted ^ (shifted >> 1) ^ OFFSET_GRAY;
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] code);
    logic [PTR_BITS-1:0] gray;
    logic [PTR_BITS-1:0] binary;
    gray = code ^ OFFSET_GRAY;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary - OFFSET;
  endfunction

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] count);
    return (count == PTR_BITS'(SPAN - 1)) ? '0 : count + 1'b1;
  endfunction

  function automatic logic [ADDR_BITS-1:0] slot(input logic [PTR_BITS-1:0] count);
    return ADDR_BITS'((count >= PTR_BITS'(DEPTH)) ? count - PTR_BITS'(DEPTH) : count);
  endfunction

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_synced;   // in the read domain
  logic [PTR_BITS-1:0] rd_gray_synced;   // in the write domain
  logic [PTR_BITS:0]   difference;
  logic                push;
  logic                pop;

  // WRITE SIDE
  assign push = wr_en & ~wr_full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_ptr  <= advance(wr_ptr);
      wr_gray <= to_gray(advance(wr_ptr));
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (push) begin
      storage[slot(wr_ptr)] <= wr_data;
    end
  end

  sync_2ff #(.WIDTH(PTR_BITS)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  assign difference = {1'b0, wr_ptr} - {1'b0, from_gray(rd_gray_synced)};
  assign wr_count   = difference[PTR_BITS] ? PTR_BITS'(difference + (PTR_BITS+1)'(SPAN))
                                           : difference[PTR_BITS-1:0];
  assign wr_full    = (wr_count == PTR_BITS'(DEPTH));

  // READ SIDE
  sync_2ff #(.WIDTH(PTR_BITS)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  assign rd_empty = (rd_gray == wr_gray_synced);
  assign pop      = rd_en & ~rd_empty;
  assign rd_data  = storage[slot(rd_ptr)];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_ptr  <= advance(rd_ptr);
      rd_gray <= to_gray(advance(rd_ptr));
    end
  end

endmodule
