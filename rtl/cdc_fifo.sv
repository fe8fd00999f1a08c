// Flop FIFO between two clock domains with Gray-coded pointers.
module cdc_fifo #(
  parameter int WIDTH = 11,
  parameter int DEPTH = 16,
  parameter bit HEAD_REGISTER = 1'b0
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
    for (int i = 0; i < PTR_BITS; i++) begin
      binary[i] = ^(gray >> i);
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
  logic [PTR_BITS-1:0] full_mark;        // read count at which the storage is full
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_synced;   // in the read domain
  logic [PTR_BITS-1:0] rd_gray_synced;   // in the write domain
  logic [PTR_BITS-1:0] rd_count;         // read count as the write side sees it
  logic [PTR_BITS-1:0] rd_count_q;
  logic [PTR_BITS:0]   difference;
  logic                push;
  logic                pop;

  // WRITE SIDE
  assign push = wr_en & ~wr_full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr    <= '0;
      wr_gray   <= '0;
      full_mark <= PTR_BITS'(DEPTH);
    end else if (push) begin
      wr_ptr    <= advance(wr_ptr);
      wr_gray   <= to_gray(advance(wr_ptr));
      full_mark <= advance(full_mark);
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

  // Full compares a registered read count with a mark kept DEPTH behind the write count, so
  // the writer's enable starts from flops. The flag may then stay up a cycle after a read has
  // come through, which only holds the writer back.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_count_q <= '0;
    end else begin
      rd_count_q <= rd_count;
    end
  end

  assign rd_count   = from_gray(rd_gray_synced);
  assign difference = {1'b0, wr_ptr} - {1'b0, rd_count};
  assign wr_count   = difference[PTR_BITS] ? PTR_BITS'(difference + (PTR_BITS+1)'(SPAN))
                                           : difference[PTR_BITS-1:0];
  assign wr_full    = (rd_count_q == full_mark);

  // READ SIDE
  sync_2ff #(.WIDTH(PTR_BITS)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  logic advance_read;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (advance_read) begin
      rd_ptr  <= advance(rd_ptr);
      rd_gray <= to_gray(advance(rd_ptr));
    end
  end

  if (HEAD_REGISTER) begin : g_head
    // The head word moves into a register as soon as it is visible, so the reader decides from
    // flops and not through the storage multiplexer. Its storage word is freed at that move, so
    // wr_count counts the storage alone and the register adds one word of room.
    logic             head_valid;
    logic [WIDTH-1:0] head_data;
    logic             stored;

    assign stored       = (rd_gray != wr_gray_synced);
    assign pop          = rd_en & head_valid;
    assign advance_read = stored & (~head_valid | rd_en);
    assign rd_empty     = ~head_valid;
    assign rd_data      = head_data;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        head_valid <= 1'b0;
        head_data  <= '0;
      end else if (advance_read) begin
        head_valid <= 1'b1;
        head_data  <= storage[slot(rd_ptr)];
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end else begin : g_direct
    assign rd_empty     = (rd_gray == wr_gray_synced);
    assign pop          = rd_en & ~rd_empty;
    assign advance_read = pop;
    assign rd_data      = storage[slot(rd_ptr)];
  end

endmodule
