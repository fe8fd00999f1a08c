// Egress reader that sends one copy at a time from its port's queues into the egress FIFO.
module egress_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_reset,

  input  logic [3:0]  queue_ready,
  output logic        deq_req,
  output logic [1:0]  deq_queue,
  input  logic        deq_gnt,
  input  logic        deq_valid,
  input  logic [20:0] deq_fields,     // link word bits 29:9

  output logic [7:0]  state_slot,
  input  logic        slot_complete,
  input  logic        slot_aborted,
  output logic        rel,
  output logic [7:0]  rel_slot,

  output logic        hdr_req,
  output logic [1:0]  hdr_kind,
  output logic [9:0]  hdr_ptr,
  input  logic        hdr_gnt,
  input  logic [11:0] vpctx_vpi,      // VP context bits 11:0
  input  logic [27:0] vcctx0_hdr,     // VC context bits 27:0
  input  logic [27:0] vcctx1_hdr,
  input  logic [27:0] leaf_hdr,       // leaf bits 59:32

  output logic        cb_req,
  output logic        cb_bank,
  output logic [8:0]  cb_row,
  input  logic        cb_gnt,
  input  logic [63:0] cbuf0_rdata,
  input  logic [63:0] cbuf1_rdata,

  output logic        fifo_wr_en,
  output logic [10:0] fifo_wr_data,
  input  logic        fifo_wr_full,

  input  logic        other_discard,  // the other reader discards in this cycle
  output logic        ev_copy,
  output logic        ev_discard
);

  localparam logic [1:0] KIND_VP = 2'd0;
  localparam logic [1:0] KIND_VC = 2'd1;

  // PORT RESET
  // The soft reset comes from the registers and is taken into a local flop first, since it gates
  // every step of the reader. The reader then stays off the FIFO for three more cycles after the
  // reset falls, until the FIFO's write side has left its own reset. The SRAM requests go
  // through the arbiters to the macro pins, so they follow a cycle later still, and so does the
  // cut, which must not meet a cell-buffer read in its own cycle. A read made for a copy that is
  // then discarded or cut is harmless, since a new descriptor clears what it leaves.
  logic       port_reset_q;
  logic [1:0] hold_q;
  logic       blocked;
  logic       blocked_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_reset_q <= 1'b0;
      hold_q       <= '0;
      blocked_q    <= 1'b0;
    end else begin
      port_reset_q <= port_reset;
      blocked_q    <= blocked;
      if (port_reset_q) begin
        hold_q <= 2'd3;
      end else if (hold_q != 2'd0) begin
        hold_q <= hold_q - 2'd1;
      end
    end
  end

  assign blocked = port_reset_q | (hold_q != 2'd0);

  // DEQUEUE
  logic       deq_req_q;
  logic [1:0] deq_queue_q;
  logic       deq_wait_q;
  logic [1:0] last_queue_q;
  logic [1:0] pick;
  logic       any_ready;
  logic       next_valid_q;
  logic       take_next;

  always_comb begin
    pick = last_queue_q;
    for (int i = 4; i >= 1; i--) begin
      if (queue_ready[2'(last_queue_q + 2'(i))]) begin
        pick = 2'(last_queue_q + 2'(i));
      end
    end
  end

  assign any_ready = |queue_ready;
  assign deq_req   = deq_req_q;
  assign deq_queue = deq_queue_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_req_q    <= 1'b0;
      deq_queue_q  <= '0;
      deq_wait_q   <= 1'b0;
      last_queue_q <= 2'd3;
    end else begin
      if (deq_req_q) begin
        if (deq_gnt) begin
          deq_req_q  <= 1'b0;
          deq_wait_q <= 1'b1;
        end
      end else if (!deq_wait_q && !next_valid_q && any_ready) begin
        deq_req_q    <= 1'b1;
        deq_queue_q  <= pick;
        last_queue_q <= pick;
      end
      if (deq_valid) begin
        deq_wait_q <= 1'b0;
      end
    end
  end

  // NEXT COPY
  logic [7:0]  next_slot_q;
  logic [7:0]  state_slot_q;     // copy of next_slot_q for the slot state lookup
  logic        next_bank_q;      // copy of next_slot_q[0] for the cell-buffer request
  logic [9:0]  next_ptr_q;
  logic [1:0]  next_kind_q;
  logic        next_keep_q;
  logic [1:0]  next_tag_q;
  logic        next_age_q;
  logic        complete_q;
  logic        aborted_q;
  logic        hdr_ok_q;
  logic        hdr_p1_q;
  logic        hdr_p2_q;
  logic [11:0] next_vpi_q;
  logic [15:0] next_vci_q;
  logic        hdr_busy;
  logic        stream_q;
  logic        discard_next;
  logic [27:0] vc_hdr;
  logic [63:0] next_w0_q;        // first word of the next copy
  logic        w0_ok_q;
  logic        w0_p1_q;
  logic        w0_p2_q;
  logic        w0_busy;
  logic        cur_free;
  logic        cur_want;
  logic        w0_want;
  logic        cur_grant;
  logic        w0_grant;

  assign hdr_busy     = hdr_p1_q | hdr_p2_q;
  assign w0_busy      = w0_p1_q | w0_p2_q;
  assign hdr_req      = next_valid_q & ~hdr_ok_q & ~hdr_busy & ~blocked_q;
  assign hdr_kind     = next_kind_q;
  assign hdr_ptr      = next_ptr_q;
  assign state_slot   = state_slot_q;
  assign vc_hdr       = next_ptr_q[0] ? vcctx1_hdr : vcctx0_hdr;

  // The slot state is registered, so it is used only from the second cycle of a descriptor.
  // Discards wait for a cycle in which the other reader discards nothing, because the discard
  // counter takes one event per cycle.
  assign discard_next = next_valid_q & next_age_q & ~hdr_busy & ~w0_busy & ~stream_q &
                        (blocked | aborted_q) & ~other_discard;
  assign take_next    = next_valid_q & next_age_q & ~blocked & complete_q & hdr_ok_q & w0_ok_q & cur_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_slot_q  <= '0;
      state_slot_q <= '0;
      next_bank_q  <= 1'b0;
      next_ptr_q   <= '0;
      next_kind_q  <= '0;
      next_keep_q  <= 1'b0;
      next_tag_q   <= '0;
      next_age_q   <= 1'b0;
      complete_q   <= 1'b0;
      aborted_q    <= 1'b0;
      hdr_ok_q     <= 1'b0;
      hdr_p1_q     <= 1'b0;
      hdr_p2_q     <= 1'b0;
      next_w0_q    <= '0;
      w0_ok_q      <= 1'b0;
      w0_p1_q      <= 1'b0;
      w0_p2_q      <= 1'b0;
      next_vpi_q   <= '0;
      next_vci_q   <= '0;
    end else begin
      complete_q <= slot_complete;
      aborted_q  <= slot_aborted;
      hdr_p1_q   <= hdr_req & hdr_gnt;
      hdr_p2_q   <= hdr_p1_q;
      w0_p1_q    <= w0_grant;
      w0_p2_q    <= w0_p1_q;
      if (w0_p2_q) begin
        next_w0_q <= next_slot_q[0] ? cbuf1_rdata : cbuf0_rdata;
        w0_ok_q   <= 1'b1;
      end else if (deq_valid || discard_next || take_next) begin
        w0_ok_q <= 1'b0;
      end
      if (deq_valid) begin
        next_valid_q <= 1'b1;
        next_slot_q  <= deq_fields[7:0];
        state_slot_q <= deq_fields[7:0];
        next_bank_q  <= deq_fields[0];
        next_ptr_q   <= deq_fields[17:8];
        next_kind_q  <= deq_fields[19:18];
        next_keep_q  <= deq_fields[20];
        next_tag_q   <= deq_queue_q;
        next_age_q   <= 1'b0;
        hdr_ok_q     <= 1'b0;
      end else if (discard_next || take_next) begin
        next_valid_q <= 1'b0;
        next_age_q   <= 1'b0;
      end else begin
        next_age_q <= next_valid_q;
      end
      if (hdr_p2_q) begin
        hdr_ok_q <= 1'b1;
        case (next_kind_q)
          KIND_VP: begin
            next_vpi_q <= vpctx_vpi;
            next_vci_q <= '0;
          end
          KIND_VC: begin
            next_vpi_q <= vc_hdr[27:16];
            next_vci_q <= vc_hdr[15:0];
          end
          default: begin
            next_vpi_q <= leaf_hdr[27:16];
            next_vci_q <= leaf_hdr[15:0];
          end
        endcase
      end
    end
  end

  // CURRENT COPY
  logic [7:0]  cur_slot_q;
  logic        cur_bank_q;       // copy of cur_slot_q[0] for the cell-buffer request
  logic [8:0]  cur_base_q;       // first cell-buffer row of the slot
  logic        cur_keep_q;
  logic [1:0]  cur_tag_q;
  logic [11:0] cur_vpi_q;
  logic [15:0] cur_vci_q;
  logic [5:0]  byte_q;
  logic [2:0]  request_q;        // next word to read
  logic        released_q;
  logic        cb_p1_q;
  logic        cb_p2_q;
  logic [2:0]  cb_word_p1_q;
  logic [2:0]  cb_word_p2_q;
  logic [63:0] word_q [2];
  logic        write_ptr_q;
  logic        read_ptr_q;
  logic [1:0]  word_count_q;
  logic [2:0]  held;
  logic        push;
  logic        pop;
  logic        cut;
  logic        last_byte;
  logic [63:0] head_word;
  logic [2:0]  lane;
  logic [15:0] cell_vci;
  logic [15:0] out_vci;
  logic [7:0]  out_byte;
  logic [8:0]  slot_base;

  // The next copy's first word is read while the current copy drains, so the next copy can
  // start in the cycle after the current one's last byte.
  assign slot_base = 9'({next_slot_q[7:1], 3'b000} - {3'b000, next_slot_q[7:1]});
  assign held      = {1'b0, word_count_q} + {2'b00, cb_p1_q} + {2'b00, cb_p2_q};
  assign cur_want  = stream_q & ~blocked_q & (request_q != 3'd7) & (held < 3'd2);
  assign w0_want   = next_valid_q & next_age_q & complete_q & ~w0_ok_q & ~w0_busy & ~blocked_q;
  assign cb_req    = cur_want | w0_want;
  assign cb_bank   = cur_want ? cur_bank_q : next_bank_q;
  assign cb_row    = cur_want ? cur_base_q + {6'd0, request_q} : slot_base;
  assign cur_grant = cur_want & cb_gnt;
  assign w0_grant  = ~cur_want & w0_want & cb_gnt;
  assign push      = cb_p2_q;
  assign head_word = word_q[read_ptr_q];
  assign lane      = byte_q[2:0];
  assign last_byte = (byte_q == 6'd51);

  assign fifo_wr_en = stream_q & ~blocked & (word_count_q != 2'd0) & ~fifo_wr_full;
  assign pop        = fifo_wr_en & ((lane == 3'd7) | last_byte);
  assign cut        = stream_q & blocked_q & ~cb_p1_q & ~cb_p2_q & ~other_discard;
  assign cur_free   = ~stream_q | (fifo_wr_en & last_byte);

  // HEADER REWRITE
  assign cell_vci = {head_word[51:48], head_word[47:40], head_word[39:36]};
  assign out_vci  = cur_keep_q ? cell_vci : cur_vci_q;

  always_comb begin
    case (byte_q)
      6'd0:    out_byte = cur_vpi_q[11:4];
      6'd1:    out_byte = {cur_vpi_q[3:0], out_vci[15:12]};
      6'd2:    out_byte = out_vci[11:4];
      6'd3:    out_byte = {out_vci[3:0], head_word[35:32]};
      default: out_byte = head_word[8*(7-lane) +: 8];
    endcase
  end

  assign fifo_wr_data = {(byte_q == 6'd0), cur_tag_q, out_byte};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_q     <= 1'b0;
      cur_slot_q   <= '0;
      cur_bank_q   <= 1'b0;
      cur_base_q   <= '0;
      cur_keep_q   <= 1'b0;
      cur_tag_q    <= '0;
      cur_vpi_q    <= '0;
      cur_vci_q    <= '0;
      byte_q       <= '0;
      request_q    <= '0;
      released_q   <= 1'b0;
      cb_p1_q      <= 1'b0;
      cb_p2_q      <= 1'b0;
      cb_word_p1_q <= '0;
      cb_word_p2_q <= '0;
      word_q[0]    <= '0;
      word_q[1]    <= '0;
      write_ptr_q  <= 1'b0;
      read_ptr_q   <= 1'b0;
      word_count_q <= '0;
    end else begin
      cb_p1_q      <= cur_grant;
      cb_p2_q      <= cb_p1_q;
      cb_word_p1_q <= request_q;
      cb_word_p2_q <= cb_word_p1_q;
      if (cur_grant) begin
        request_q <= request_q + 3'd1;
      end

      if (push) begin
        word_q[write_ptr_q] <= cur_slot_q[0] ? cbuf1_rdata : cbuf0_rdata;
        write_ptr_q         <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
      if (push && !pop) begin
        word_count_q <= word_count_q + 2'd1;
      end else if (pop && !push) begin
        word_count_q <= word_count_q - 2'd1;
      end
      if (push && cb_word_p2_q == 3'd6) begin
        released_q <= 1'b1;
      end
      if (fifo_wr_en) begin
        byte_q <= byte_q + 6'd1;
      end

      if (take_next) begin
        stream_q     <= 1'b1;
        cur_slot_q   <= next_slot_q;
        cur_bank_q   <= next_bank_q;
        cur_base_q   <= slot_base;
        cur_keep_q   <= next_keep_q | (next_kind_q == KIND_VP);
        cur_tag_q    <= next_tag_q;
        cur_vpi_q    <= next_vpi_q;
        cur_vci_q    <= next_vci_q;
        byte_q       <= '0;
        request_q    <= 3'd1;
        released_q   <= 1'b0;
        word_q[0]    <= next_w0_q;
        write_ptr_q  <= 1'b1;
        read_ptr_q   <= 1'b0;
        word_count_q <= 2'd1;
      end else if ((fifo_wr_en && last_byte) || cut) begin
        stream_q     <= 1'b0;
        word_count_q <= '0;
      end
    end
  end

  // RELEASE AND EVENTS
  // The slot reference is released once the seventh word is in the reader, or when a copy is
  // discarded or cut short. Releases come in dequeue order.
  assign rel        = discard_next | (push & (cb_word_p2_q == 3'd6)) | (cut & ~released_q);
  assign rel_slot   = discard_next ? next_slot_q : cur_slot_q;
  assign ev_copy    = fifo_wr_en & last_byte;
  assign ev_discard = discard_next | cut;

endmodule
