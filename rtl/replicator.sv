// Replication engine that turns a context or each leaf of a list into one descriptor.
module replicator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctx_cycle,      // a context word may arrive, hit or not
  input  logic        ctx_strobe,
  input  logic        ctx_is_vc,
  input  logic [4:0]  ctx_flags,      // context bits 31:27
  input  logic [8:0]  ctx_head,       // context bits 8:0
  input  logic [9:0]  ctx_ptr,
  input  logic [7:0]  ctx_slot,
  input  logic        end_strobe,
  input  logic        end_miss,
  input  logic        lookup_busy,

  input  logic [3:0]  leaf_head,      // last flag and queue, leaf bits 63:60
  input  logic [8:0]  leaf_next,
  output logic        walk_req,
  output logic [8:0]  walk_addr,

  input  logic [2:0]  spare_count,
  output logic        enq_reserve,
  output logic        enq_valid,
  output logic [2:0]  enq_queue,
  output logic [7:0]  enq_slot,
  output logic [9:0]  enq_ptr,
  output logic [1:0]  enq_kind,
  output logic        enq_keep,

  output logic        lk_release,
  output logic [7:0]  lk_release_slot,
  output logic        walk_busy,
  output logic        pipe_busy,
  output logic        ev_miss,
  output logic        ev_walk_error
);

  localparam logic [1:0] KIND_VP   = 2'd0;
  localparam logic [1:0] KIND_VC   = 2'd1;
  localparam logic [1:0] KIND_LEAF = 2'd2;

  logic       walk_active_q;
  logic       paused_q;
  logic       keep_q;
  logic [7:0] slot_q;
  logic [8:0] count_q;            // leaves enqueued so far
  logic [8:0] leaf_addr_q;        // leaf being read
  logic [8:0] resume_addr_q;
  logic       leaf_pend_q;
  logic       leaf_data_q;        // leaf word in the leaf table's capture register

  logic       vp_word;
  logic       vc_word;
  logic       inline_hit;
  logic       walk_start;
  logic [2:0] inline_queue;
  logic       leaf_last;
  logic       leaf_limit;
  logic       walk_done;
  logic       spare_two;
  logic       spare_one;
  logic       walk_continue;
  logic       walk_pause;
  logic       resume;

  // CONTEXT DECODE
  assign vp_word      = ctx_strobe & ~ctx_is_vc & ctx_flags[4];
  assign vc_word      = ctx_strobe & ctx_is_vc;
  assign inline_hit   = (vp_word & ctx_flags[3]) | (vc_word & ctx_flags[4]);
  assign walk_start   = (vp_word & ~ctx_flags[3]) | (vc_word & ~ctx_flags[4]);
  assign inline_queue = ctx_is_vc ? ctx_flags[3:1] : ctx_flags[2:0];

  // LEAF WALK
  // Every leaf read is issued from flops. The first one goes out with the context word and the
  // next one with each leaf word, before the last flag is decoded, and a read not needed is
  // simply not followed. A leaf read is issued only while a spare descriptor is sure to be there
  // for its enqueue two cycles later.
  assign leaf_last     = leaf_head[3];
  assign leaf_limit    = (count_q == 9'd511);
  assign walk_done     = leaf_data_q & (leaf_last | leaf_limit);
  assign spare_two     = (spare_count >= 3'd2);
  assign spare_one     = (spare_count != 3'd0);
  assign walk_continue = leaf_data_q & ~leaf_last & ~leaf_limit & spare_two;
  assign walk_pause    = leaf_data_q & ~leaf_last & ~leaf_limit & ~spare_two;
  assign resume        = paused_q & spare_one;

  assign walk_req  = ctx_strobe | (leaf_data_q & spare_two) | resume;
  assign walk_addr = ctx_strobe ? ctx_head : (leaf_data_q ? leaf_next : resume_addr_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active_q <= 1'b0;
      paused_q      <= 1'b0;
      keep_q        <= 1'b0;
      slot_q        <= '0;
      count_q       <= '0;
      leaf_addr_q   <= '0;
      resume_addr_q <= '0;
      leaf_pend_q   <= 1'b0;
      leaf_data_q   <= 1'b0;
    end else begin
      leaf_pend_q <= walk_start | walk_continue | resume;
      leaf_data_q <= leaf_pend_q;
      if (walk_start || walk_continue || resume) begin
        leaf_addr_q <= walk_addr;
      end
      if (walk_start) begin
        walk_active_q <= 1'b1;
        keep_q        <= ~ctx_is_vc;
        slot_q        <= ctx_slot;
        count_q       <= '0;
      end else if (walk_done) begin
        walk_active_q <= 1'b0;
      end
      if (leaf_data_q) begin
        count_q <= count_q + 9'd1;
      end
      if (walk_pause) begin
        paused_q      <= 1'b1;
        resume_addr_q <= leaf_next;
      end else if (resume) begin
        paused_q <= 1'b0;
      end
    end
  end

  // DESCRIPTOR
  // The link table is reserved straight from flops in every cycle that may enqueue, so its
  // other users never wait on read data.
  assign enq_reserve = ctx_cycle | leaf_data_q;
  assign enq_valid   = inline_hit | leaf_data_q;
  assign enq_queue   = leaf_data_q ? leaf_head[2:0] : inline_queue;
  assign enq_slot    = leaf_data_q ? slot_q : ctx_slot;
  assign enq_ptr     = leaf_data_q ? {1'b0, leaf_addr_q} : ctx_ptr;
  assign enq_kind    = leaf_data_q ? KIND_LEAF : (ctx_is_vc ? KIND_VC : KIND_VP);
  assign enq_keep    = leaf_data_q ? keep_q : ~ctx_is_vc;

  // LOOKUP REFERENCE AND EVENTS
  assign lk_release      = inline_hit | end_strobe | walk_done;
  assign lk_release_slot = leaf_data_q ? slot_q : ctx_slot;
  assign ev_miss         = end_strobe & end_miss;
  assign ev_walk_error   = leaf_data_q & leaf_limit & ~leaf_last;

  assign walk_busy = walk_active_q;
  assign pipe_busy = lookup_busy | walk_active_q;

endmodule
