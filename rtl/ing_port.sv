// Ingress port: cell framing, HEC check, drop of errored cells and stall.
module ing_port #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [7:0]                  ing_data,
  input  logic                        ing_soc,
  input  logic [1:0]                  ing_tag,
  input  logic                        ing_valid,
  output logic                        ing_stall,
  input  logic                        core_open,
  output logic                        fifo_wr_en,
  output logic [10:0]                 fifo_wr_data,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_wr_count,
  output logic                        hec_error_toggle
);

  localparam int          COUNT_BITS  = $clog2(FIFO_DEPTH) + 1;
  localparam logic [7:0]  HEC_COSET   = 8'h55;
  localparam logic [2:0]  SKID_EDGES  = 3'd5;
  localparam int          QUEUE_SIZE  = 8;

  // Words that can still arrive after the last edge that left ing_stall low:
  // the byte in the input register, the bytes at that edge and the next, and
  // the five that the framer may send once it samples the stall high.
  localparam int          SKID_WORDS = 8;
  localparam int          STALL_ABOVE = QUEUE_SIZE + FIFO_DEPTH - SKID_WORDS;
  localparam int          SUM_BITS    = $clog2(QUEUE_SIZE + FIFO_DEPTH + 1);

  // Generator x^8 + x^2 + x + 1, most significant bit first
  function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      next = {next[6:0], 1'b0} ^ ((next[7] ^ data[i]) ? 8'h07 : 8'h00);
    end
    return next;
  endfunction

  // INPUT REGISTERS
  logic [7:0] data_q;
  logic       soc_q;
  logic [1:0] tag_q;
  logic       valid_q;
  logic       late_q;
  logic [2:0] stall_edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q  <= '0;
      soc_q   <= 1'b0;
      tag_q   <= '0;
      valid_q <= 1'b0;
      late_q  <= 1'b0;
    end else begin
      data_q  <= ing_data;
      soc_q   <= ing_soc;
      tag_q   <= ing_tag;
      valid_q <= ing_valid;
      // A byte taken while the stall has been high for five edges breaks the bus rules
      late_q  <= ing_stall & (stall_edges == SKID_EDGES);
    end
  end

  // FRAMING
  typedef enum logic [1:0] {
    WAIT_SOC,
    HEADER,
    PAYLOAD
  } frame_t;

  frame_t     frame;
  logic [5:0] position;          // bytes of the cell received
  logic [7:0] crc;
  logic [1:0] cell_tag;

  logic byte_in;
  logic start;
  logic header_byte;
  logic hec_byte;
  logic payload_byte;
  logic hec_good;

  assign byte_in      = valid_q & ~late_q;
  assign start        = byte_in & soc_q;
  assign header_byte  = byte_in & ~soc_q & (frame == HEADER) & (position < 6'd4);
  assign hec_byte     = byte_in & ~soc_q & (frame == HEADER) & (position == 6'd4);
  assign payload_byte = byte_in & ~soc_q & (frame == PAYLOAD);
  assign hec_good     = ((crc ^ HEC_COSET) == data_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame            <= WAIT_SOC;
      position         <= '0;
      crc              <= '0;
      cell_tag         <= '0;
      hec_error_toggle <= 1'b0;
    end else begin
      if (start) begin
        frame    <= HEADER;
        position <= 6'd1;
        crc      <= crc8(8'h00, data_q);
        cell_tag <= tag_q;
      end else if (header_byte) begin
        position <= position + 1'b1;
        crc      <= crc8(crc, data_q);
      end else if (hec_byte) begin
        position <= position + 1'b1;
        if (hec_good) begin
          frame <= PAYLOAD;
        end else begin
          frame            <= WAIT_SOC;
          hec_error_toggle <= ~hec_error_toggle;
        end
      end else if (payload_byte) begin
        position <= position + 1'b1;
        if (position == 6'd52) begin
          frame <= WAIT_SOC;
        end
      end
    end
  end

  // HEADER DELAY QUEUE
  // Header bytes wait here until their HEC is checked. Older entries are
  // released and leave at one a cycle while the FIFO has room. Behind a full
  // FIFO the queue also holds the framer's skid, so that no byte is lost
  // when the core stops reading.
  logic [QUEUE_SIZE-1:0][10:0] queue;
  logic [2:0]       tail;
  logic [2:0]       pending;
  logic [3:0]       released;
  logic [3:0]       occupancy;
  logic             fifo_full;
  logic             push;
  logic             drop;
  logic [2:0]       push_index;
  logic [2:0]       head;
  logic [3:0]       released_next;

  assign occupancy    = {1'b0, pending} + released;
  assign fifo_full    = (fifo_wr_count == COUNT_BITS'(FIFO_DEPTH));
  assign push         = start | header_byte | payload_byte;
  assign drop         = start | (hec_byte & ~hec_good);
  assign push_index   = tail - (drop ? pending : 3'd0);
  assign head         = tail - occupancy[2:0];
  assign fifo_wr_en   = (released != 4'd0) & ~fifo_full;
  assign fifo_wr_data = queue[head];

  always_comb begin
    released_next = released;
    if (fifo_wr_en) begin
      released_next = released_next - 1'b1;
    end
    if (hec_byte && hec_good) begin
      released_next = released_next + {1'b0, pending};
    end
    if (payload_byte) begin
      released_next = released_next + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue    <= '0;
      tail     <= '0;
      pending  <= '0;
      released <= '0;
    end else begin
      released <= released_next;
      if (push) begin
        queue[push_index] <= {start, start ? tag_q : cell_tag, data_q};
        tail              <= push_index + 1'b1;
      end else if (drop) begin
        tail <= push_index;
      end
      if (start) begin
        pending <= 3'd1;
      end else if (header_byte) begin
        pending <= pending + 1'b1;
      end else if (hec_byte) begin
        pending <= '0;
      end
    end
  end

  // STALL
  logic open_synced;
  logic room_low;

  sync_2ff u_open_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_open),
    .q     (open_synced)
  );

  assign room_low = (SUM_BITS'(occupancy) + SUM_BITS'(fifo_wr_count) > SUM_BITS'(STALL_ABOVE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_stall   <= 1'b1;
      stall_edges <= '0;
    end else begin
      ing_stall <= ~open_synced | room_low;
      if (!ing_stall) begin
        stall_edges <= '0;
      end else if (stall_edges != SKID_EDGES) begin
        stall_edges <= stall_edges + 1'b1;
      end
    end
  end

endmodule
