// Cell writer that stores each ingress cell in a cell-buffer slot and feeds its header to the lookup.
module cell_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [10:0] fifo_rd_data,
  input  logic        fifo_rd_empty,
  output logic        fifo_rd_en,
  input  logic        ing_abort,

  input  logic        slot_offer_valid,
  input  logic [7:0]  slot_offer,
  output logic        slot_take,
  output logic        wr_done,
  output logic        wr_done_abort,
  output logic [7:0]  wr_done_slot,

  input  logic        lookup_ready,
  output logic        hdr_valid,
  output logic [1:0]  hdr_index,
  output logic [7:0]  hdr_byte,
  output logic [1:0]  hdr_tag,
  output logic [7:0]  hdr_slot,
  output logic        hdr_cancel,

  output logic        cbuf0_req,
  output logic        cbuf0_we,
  output logic [8:0]  cbuf0_addr,
  output logic [63:0] cbuf0_wdata,
  output logic        cbuf1_req,
  output logic        cbuf1_we,
  output logic [8:0]  cbuf1_addr,
  output logic [63:0] cbuf1_wdata,

  input  logic        rd_req_a,
  input  logic        rd_bank_a,
  input  logic [8:0]  rd_row_a,
  output logic        rd_gnt_a,
  input  logic        rd_req_b,
  input  logic        rd_bank_b,
  input  logic [8:0]  rd_row_b,
  output logic        rd_gnt_b,

  output logic        ev_cell,
  output logic        ev_abort
);

  logic        fifo_soc;
  logic [1:0]  fifo_tag;
  logic [7:0]  fifo_byte;
  logic        in_cell_q;
  logic [7:0]  slot_q;
  logic [8:0]  base_q;          // first cell-buffer row of the slot
  logic [5:0]  count_q;         // bytes of the cell taken so far
  logic [63:0] assembly_q;
  logic        start;
  logic        stray;
  logic        body;
  logic        abort;
  logic [5:0]  index;
  logic [2:0]  lane;
  logic        word_end;
  logic [63:0] word_next;
  logic [8:0]  offer_base;

  assign fifo_soc  = fifo_rd_data[10];
  assign fifo_tag  = fifo_rd_data[9:8];
  assign fifo_byte = fifo_rd_data[7:0];

  // INGRESS FIFO
  // A new cell is taken only with a free slot and an idle lookup. Once started, a cell is taken
  // byte by byte as it arrives, so it never waits on the rest of the datapath.
  assign start = ~in_cell_q & ~fifo_rd_empty & fifo_soc & slot_offer_valid & lookup_ready & ~ing_abort;
  assign stray = ~in_cell_q & ~fifo_rd_empty & ~fifo_soc & ~ing_abort;
  assign body  = in_cell_q & ~fifo_rd_empty & ~fifo_soc & ~ing_abort;
  assign abort = in_cell_q & (ing_abort | (~fifo_rd_empty & fifo_soc));

  assign fifo_rd_en = start | stray | body;
  assign index      = start ? 6'd0 : count_q;
  assign lane       = index[2:0];
  assign word_end   = (start | body) & ((lane == 3'd7) | (index == 6'd51));
  assign offer_base = 9'({slot_offer[7:1], 3'b000} - {3'b000, slot_offer[7:1]});

  always_comb begin
    word_next = (lane == 3'd0) ? 64'd0 : assembly_q;
    // Lanes are written by constant part-selects. A variable one here becomes a negative-index
    // select in the Verilog that Yosys writes, and Verilator reads that select as zero.
    for (int i = 0; i < 8; i++) begin
      if (lane == 3'(i)) begin
        word_next[8*(7-i) +: 8] = fifo_byte;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_cell_q  <= 1'b0;
      slot_q     <= '0;
      base_q     <= '0;
      count_q    <= '0;
      assembly_q <= '0;
    end else begin
      if (start) begin
        in_cell_q <= 1'b1;
        slot_q    <= slot_offer;
        base_q    <= offer_base;
        count_q   <= 6'd1;
      end else if (abort) begin
        in_cell_q <= 1'b0;
      end else if (body) begin
        count_q <= count_q + 6'd1;
        if (count_q == 6'd51) begin
          in_cell_q <= 1'b0;
        end
      end
      if (start || body) begin
        assembly_q <= word_next;
      end
    end
  end

  // HEADER TO THE LOOKUP
  assign hdr_valid   = start | (body & (count_q < 6'd4));
  assign hdr_index   = index[1:0];
  assign hdr_byte    = fifo_byte;
  assign hdr_tag     = fifo_tag;
  assign hdr_slot    = slot_offer;
  assign hdr_cancel  = abort;
  assign slot_take   = start;
  assign ev_cell     = start;
  assign ev_abort    = abort;

  // WORD WRITE
  // A finished word is written in the next cycle. The writer goes first at the cell buffer, and
  // the slot is marked complete in the cycle its seventh word is written.
  logic        wbuf_valid_q;
  logic [63:0] wbuf_q;
  logic        wbuf_bank_q;
  logic [8:0]  wbuf_row_q;
  logic        wbuf_last_q;
  logic [7:0]  wbuf_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf_valid_q <= 1'b0;
      wbuf_q       <= '0;
      wbuf_bank_q  <= 1'b0;
      wbuf_row_q   <= '0;
      wbuf_last_q  <= 1'b0;
      wbuf_slot_q  <= '0;
    end else begin
      wbuf_valid_q <= word_end;
      if (word_end) begin
        wbuf_q      <= word_next;
        wbuf_bank_q <= slot_q[0];
        wbuf_row_q  <= base_q + {6'd0, index[5:3]};
        wbuf_last_q <= (index == 6'd51);
        wbuf_slot_q <= slot_q;
      end
    end
  end

  assign wr_done       = abort | (wbuf_valid_q & wbuf_last_q);
  assign wr_done_abort = abort;
  assign wr_done_slot  = abort ? slot_q : wbuf_slot_q;

  // CELL BUFFER PORTS
  // Readers share what the writer leaves, and take turns where both want the same bank.
  logic [1:0] writer_bank;
  logic [1:0] wants_a;
  logic [1:0] wants_b;
  logic [1:0] grant_a;
  logic [1:0] grant_b;
  logic [1:0] prefer_b_q;

  assign writer_bank = {wbuf_valid_q & wbuf_bank_q, wbuf_valid_q & ~wbuf_bank_q};
  assign wants_a     = {2{rd_req_a}} & {rd_bank_a, ~rd_bank_a};
  assign wants_b     = {2{rd_req_b}} & {rd_bank_b, ~rd_bank_b};
  assign grant_a     = wants_a & ~writer_bank & (~wants_b | ~prefer_b_q);
  assign grant_b     = wants_b & ~writer_bank & (~wants_a | prefer_b_q);
  assign rd_gnt_a    = |grant_a;
  assign rd_gnt_b    = |grant_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_b_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (grant_a[b] && wants_b[b]) begin
          prefer_b_q[b] <= 1'b1;
        end else if (grant_b[b] && wants_a[b]) begin
          prefer_b_q[b] <= 1'b0;
        end
      end
    end
  end

  assign cbuf0_req   = writer_bank[0] | grant_a[0] | grant_b[0];
  assign cbuf0_we    = writer_bank[0];
  assign cbuf0_addr  = ({9{writer_bank[0]}} & wbuf_row_q) |
                       ({9{grant_a[0]}} & rd_row_a) |
                       ({9{grant_b[0]}} & rd_row_b);
  assign cbuf0_wdata = wbuf_q;
  assign cbuf1_req   = writer_bank[1] | grant_a[1] | grant_b[1];
  assign cbuf1_we    = writer_bank[1];
  assign cbuf1_addr  = ({9{writer_bank[1]}} & wbuf_row_q) |
                       ({9{grant_a[1]}} & rd_row_a) |
                       ({9{grant_b[1]}} & rd_row_b);
  assign cbuf1_wdata = wbuf_q;

endmodule
