// Egress queues, descriptor free list, cell-buffer slots and drain tracking.
module queue_mgr #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        link_req,
  output logic        link_we,
  output logic [8:0]  link_addr,
  output logic [31:0] link_wdata,
  input  logic [8:0]  link_next,      // next pointer of the word in the link capture register

  input  logic        enq_reserve,
  input  logic        enq_valid,
  input  logic [2:0]  enq_queue,
  input  logic [7:0]  enq_slot,
  input  logic [9:0]  enq_ptr,
  input  logic [1:0]  enq_kind,
  input  logic        enq_keep,
  output logic [2:0]  spare_count,
  output logic        desc_avail,

  output logic [3:0]  queue_ready_a,
  input  logic        deq_req_a,
  input  logic [1:0]  deq_queue_a,
  output logic        deq_gnt_a,
  output logic        deq_valid_a,
  output logic [3:0]  queue_ready_b,
  input  logic        deq_req_b,
  input  logic [1:0]  deq_queue_b,
  output logic        deq_gnt_b,
  output logic        deq_valid_b,

  output logic        slot_offer_valid,
  output logic [7:0]  slot_offer,
  input  logic        slot_take,
  input  logic        wr_done,
  input  logic        wr_done_abort,
  input  logic [7:0]  wr_done_slot,
  input  logic        lk_release,
  input  logic [7:0]  lk_release_slot,
  input  logic        rel_a,
  input  logic [7:0]  rel_slot_a,
  input  logic        rel_b,
  input  logic [7:0]  rel_slot_b,
  input  logic [7:0]  state_slot_a,
  output logic        state_complete_a,
  output logic        state_aborted_a,
  input  logic [7:0]  state_slot_b,
  output logic        state_complete_b,
  output logic        state_aborted_b,

  input  logic        lookup_hold,
  input  logic        pipe_busy,
  output logic        core_open,
  output logic        dp_ready,
  output logic [7:0]  free_slots,
  output logic [9:0]  free_desc,
  input  logic        copy_end_a,     // a copy of reader A sent whole, discarded or cut short
  input  logic        copy_end_b,
  input  logic        fifo_wr_a,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_count_a,
  input  logic        fifo_wr_b,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_count_b,
  input  logic        drain_req,
  output logic        drain_done
);

  localparam int COUNT_BITS = $clog2(FIFO_DEPTH) + 1;

  localparam int SLOTS      = 146;
  localparam int QUEUES     = 8;
  localparam int POOL_DEPTH = 4;

  // LINK TABLE WORD
  // [8:0] next, [16:9] slot, [26:17] header pointer, [28:27] kind, [29] keep VCI

  // QUEUES
  logic [8:0]  head_q [QUEUES];
  logic [8:0]  tail_q [QUEUES];
  logic [QUEUES-1:0] ready;

  // FREE LIST
  logic [8:0]  pool_q [POOL_DEPTH];
  logic [2:0]  pool_count_q;
  logic [8:0]  list_head_q;
  logic [9:0]  list_count_q;
  logic        refill_p1_q;
  logic        refill_p2_q;
  logic        ret_valid_q;
  logic [8:0]  ret_desc_q;
  logic        init_q;
  logic [8:0]  init_index_q;
  logic        ready_q;
  logic [3:0]  run_q;            // consecutive busy cycles of the link table
  logic        deq_turn_q;
  logic        deq_a_p1_q;
  logic        deq_a_p2_q;
  logic        deq_b_p1_q;
  logic        deq_b_p2_q;
  logic [2:0]  deq_queue_p1_q;
  logic [2:0]  deq_queue_p2_q;

  logic [8:0]  pool_top;
  logic        pool_full;
  logic        low_ok;
  logic        init_write;
  logic        ret_write;
  logic        ret_to_pool;
  logic        deq_ok;
  logic        grant_a;
  logic        grant_b;
  logic [2:0]  deq_queue;
  logic [8:0]  deq_head_a;
  logic [8:0]  deq_head_b;
  logic [8:0]  deq_desc;
  logic        refill_busy;
  logic        refill;
  logic        pool_push;
  logic [8:0]  pool_push_value;
  logic        pool_pop;
  logic        enq_write;
  logic [31:0] enq_word;

  // Descriptors of the cell still being written stay hidden from the readers until the cell
  // is complete or aborted. A reader then never waits on a cell whose bytes may be held up by
  // the ingress stall, which would otherwise close a loop through the free slots. The hiding is
  // decided from the registered enqueue, a cycle after it, so every new descriptor is held back
  // for that cycle whether it turns out hidden or not.
  logic              add_q;           // enqueue of the last cycle
  logic [7:0]        add_slot_q;
  logic [2:0]        add_queue_q;
  logic [8:0]        add_tail_q;      // descriptor that it wrote
  logic              add_hidden;
  logic              done_q;          // the writer finished a slot in the last cycle
  logic [QUEUES-1:0] hide_q;
  logic [8:0]        hide_from_q [QUEUES];
  logic [8:0]        limit [QUEUES];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      limit[q] = tail_q[q];
      if (hide_q[q]) begin
        limit[q] = hide_from_q[q];
      end else if (add_q && add_queue_q == 3'(q)) begin
        limit[q] = add_tail_q;
      end
      ready[q] = (head_q[q] != limit[q]);
    end
  end

  assign queue_ready_a = ready[3:0];
  assign queue_ready_b = ready[7:4];

  // LINK TABLE PORT
  // An enqueue has the port whenever it is reserved. Every other user backs off after 14 busy
  // cycles in a row, and enqueues never come in consecutive cycles, so the host finds the table
  // idle at least once in any 16 cycles.
  assign pool_top    = pool_q[pool_count_q[1:0] - 2'd1];
  assign pool_full   = (pool_count_q == 3'(POOL_DEPTH));
  assign refill_busy = refill_p1_q | refill_p2_q;
  assign low_ok      = ~enq_reserve & (run_q < 4'd14);

  assign init_write  = low_ok & init_q;
  assign ret_write   = low_ok & ~init_q & ret_valid_q & pool_full & ~refill_busy;
  assign deq_ok      = low_ok & ~init_q & ~ret_valid_q;
  assign grant_a     = deq_ok & deq_req_a & (~deq_req_b | ~deq_turn_q);
  assign grant_b     = deq_ok & deq_req_b & (~deq_req_a | deq_turn_q);
  assign deq_queue   = grant_b ? {1'b1, deq_queue_b} : {1'b0, deq_queue_a};
  assign deq_head_a  = head_q[{1'b0, deq_queue_a}];
  assign deq_head_b  = head_q[{1'b1, deq_queue_b}];
  assign deq_desc    = grant_b ? deq_head_b : deq_head_a;
  assign ret_to_pool = ret_valid_q & ~pool_full;

  // A refill gives way to any dequeue request. With the rest of its terms a request is always
  // granted, so this is the same as giving way to a grant, and it keeps the grants out of it.
  assign refill      = low_ok & ready_q & ~ret_valid_q & ~refill_busy & ~deq_req_a & ~deq_req_b &
                       (pool_count_q <= 3'd2) & (list_count_q != 10'd0);
  assign enq_write   = enq_reserve & enq_valid;
  assign enq_word    = {2'b00, enq_keep, enq_kind, enq_ptr, enq_slot, pool_top};

  assign deq_gnt_a   = grant_a;
  assign deq_gnt_b   = grant_b;
  assign deq_valid_a = deq_a_p2_q;
  assign deq_valid_b = deq_b_p2_q;

  // A reserved cycle that turns out not to enqueue becomes a read of the spare tail, which
  // nobody waits for.
  always_comb begin
    link_req   = enq_reserve | init_write | ret_write | grant_a | grant_b | refill;
    link_we    = enq_write | init_write | ret_write;
    link_addr  = list_head_q;
    link_wdata = {23'd0, list_head_q};
    if (enq_reserve) begin
      link_addr  = tail_q[enq_queue];
      link_wdata = enq_word;
    end else if (init_write) begin
      link_addr  = init_index_q;
      link_wdata = {23'd0, init_index_q + 9'd1};
    end else if (ret_write) begin
      link_addr  = ret_desc_q;
    end else if (grant_a || grant_b) begin
      link_addr  = deq_desc;
    end
  end

  // SPARE DESCRIPTORS
  // A dequeued descriptor is held in a register for a cycle and then goes back to the pool, or
  // to the list in the table when the pool is full. No dequeue is granted while it is held.
  assign pool_pop        = enq_write;
  assign pool_push       = refill | ret_to_pool;
  assign pool_push_value = refill ? list_head_q : ret_desc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < POOL_DEPTH; i++) begin
        pool_q[i] <= '0;
      end
      pool_count_q <= '0;
    end else begin
      if (pool_push && pool_pop) begin
        pool_q[pool_count_q[1:0] - 2'd1] <= pool_push_value;
      end else if (pool_push) begin
        pool_q[pool_count_q[1:0]] <= pool_push_value;
        pool_count_q <= pool_count_q + 3'd1;
      end else if (pool_pop) begin
        pool_count_q <= pool_count_q - 3'd1;
      end
    end
  end

  assign spare_count = pool_count_q;
  assign desc_avail  = ready_q & (pool_count_q != 3'd0);

  // FREE LIST AND QUEUE POINTERS
  // After reset descriptors 0 to 7 are the spare tails of the eight queues and 8 to 511 are
  // linked into the free list before the datapath reports ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        head_q[q]      <= 9'(q);
        tail_q[q]      <= 9'(q);
        hide_from_q[q] <= '0;
      end
      hide_q         <= '0;
      list_head_q    <= 9'd8;
      list_count_q   <= 10'd504;
      refill_p1_q    <= 1'b0;
      refill_p2_q    <= 1'b0;
      ret_valid_q    <= 1'b0;
      ret_desc_q     <= '0;
      init_q         <= 1'b0;
      init_index_q   <= 9'd8;
      ready_q        <= 1'b0;
      run_q          <= '0;
      deq_turn_q     <= 1'b0;
      deq_a_p1_q     <= 1'b0;
      deq_a_p2_q     <= 1'b0;
      deq_b_p1_q     <= 1'b0;
      deq_b_p2_q     <= 1'b0;
      deq_queue_p1_q <= '0;
      deq_queue_p2_q <= '0;
    end else begin
      if (link_req) begin
        run_q <= (run_q == 4'd15) ? run_q : run_q + 4'd1;
      end else begin
        run_q <= '0;
      end

      // The build starts in the first cycle after reset, so the table is left alone during reset.
      if (!init_q && !ready_q) begin
        init_q <= 1'b1;
      end
      if (init_write) begin
        init_index_q <= init_index_q + 9'd1;
        if (init_index_q == 9'd511) begin
          init_q  <= 1'b0;
          ready_q <= 1'b1;
        end
      end

      if (enq_write) begin
        tail_q[enq_queue] <= pool_top;
      end
      if (done_q) begin
        hide_q <= '0;
      end else if (add_q && add_hidden && !hide_q[add_queue_q]) begin
        hide_q[add_queue_q]      <= 1'b1;
        hide_from_q[add_queue_q] <= add_tail_q;
      end

      deq_a_p1_q     <= grant_a;
      deq_a_p2_q     <= deq_a_p1_q;
      deq_b_p1_q     <= grant_b;
      deq_b_p2_q     <= deq_b_p1_q;
      deq_queue_p1_q <= deq_queue;
      deq_queue_p2_q <= deq_queue_p1_q;
      if (deq_a_p2_q || deq_b_p2_q) begin
        head_q[deq_queue_p2_q] <= link_next;
      end
      if (grant_a) begin
        deq_turn_q <= 1'b1;
      end else if (grant_b) begin
        deq_turn_q <= 1'b0;
      end

      if (grant_a || grant_b) begin
        ret_valid_q <= 1'b1;
        ret_desc_q  <= deq_desc;
      end else if (ret_write || ret_to_pool) begin
        ret_valid_q <= 1'b0;
      end

      refill_p1_q <= refill;
      refill_p2_q <= refill_p1_q;
      if (refill_p2_q) begin
        list_head_q <= link_next;
      end else if (ret_write) begin
        list_head_q <= ret_desc_q;
      end
      if (refill) begin
        list_count_q <= list_count_q - 10'd1;
      end else if (ret_write) begin
        list_count_q <= list_count_q + 10'd1;
      end
    end
  end

  // SLOTS
  // Each slot keeps its writer and lookup references as flags and its descriptors as a count.
  // The references of one cycle meet on a slot as one net change. Every change is registered
  // first, decoded into a group of 16 slots and a slot within it, and reaches the slots a cycle
  // late. That keeps the 146 decoders and adders out of the writer, enqueue and release paths.
  // The lookup release is delayed with the adds, so that a walk's last add and its release
  // still land together. A slot that is marked complete a cycle late only starts its readers a
  // cycle late.
  localparam int GROUPS = (SLOTS + 15) / 16;

  function automatic logic [GROUPS-1:0] group_of(input logic valid, input logic [3:0] group);
    logic [GROUPS-1:0] hot;
    for (int g = 0; g < GROUPS; g++) begin
      hot[g] = valid & (group == 4'(g));
    end
    return hot;
  endfunction

  function automatic logic [15:0] lane_of(input logic [3:0] lane);
    logic [15:0] hot;
    for (int i = 0; i < 16; i++) begin
      hot[i] = (lane == 4'(i));
    end
    return hot;
  endfunction

  logic              done_abort_q;
  logic [GROUPS-1:0] done_group_q;
  logic [15:0]       done_lane_q;
  logic [GROUPS-1:0] add_group_q;
  logic [15:0]       add_lane_q;
  logic [GROUPS-1:0] lookup_group_q;
  logic [15:0]       lookup_lane_q;
  logic [GROUPS-1:0] remove_a_group_q;
  logic [15:0]       remove_a_lane_q;
  logic [GROUPS-1:0] remove_b_group_q;
  logic [15:0]       remove_b_lane_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q           <= 1'b0;
      done_abort_q     <= 1'b0;
      done_group_q     <= '0;
      done_lane_q      <= '0;
      add_q            <= 1'b0;
      add_slot_q       <= '0;
      add_queue_q      <= '0;
      add_tail_q       <= '0;
      add_group_q      <= '0;
      add_lane_q       <= '0;
      lookup_group_q   <= '0;
      lookup_lane_q    <= '0;
      remove_a_group_q <= '0;
      remove_a_lane_q  <= '0;
      remove_b_group_q <= '0;
      remove_b_lane_q  <= '0;
    end else begin
      done_q           <= wr_done;
      done_abort_q     <= wr_done_abort;
      done_group_q     <= group_of(wr_done, wr_done_slot[7:4]);
      done_lane_q      <= lane_of(wr_done_slot[3:0]);
      add_q            <= enq_write;
      add_slot_q       <= enq_slot;
      add_queue_q      <= enq_queue;
      add_tail_q       <= tail_q[enq_queue];
      add_group_q      <= group_of(enq_write, enq_slot[7:4]);
      add_lane_q       <= lane_of(enq_slot[3:0]);
      lookup_group_q   <= group_of(lk_release, lk_release_slot[7:4]);
      lookup_lane_q    <= lane_of(lk_release_slot[3:0]);
      remove_a_group_q <= group_of(rel_a, rel_slot_a[7:4]);
      remove_a_lane_q  <= lane_of(rel_slot_a[3:0]);
      remove_b_group_q <= group_of(rel_b, rel_slot_b[7:4]);
      remove_b_lane_q  <= lane_of(rel_slot_b[3:0]);
    end
  end

  logic [SLOTS-1:0]  writing;
  logic [SLOTS-1:0]  aborted;
  logic [SLOTS-1:0]  free;
  logic [GROUPS-1:0] offer_group_q;
  logic [15:0]       offer_lane_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       take;
    logic       done;
    logic       release_lookup;
    logic       add;
    logic       remove_a;
    logic       remove_b;
    logic [1:0] net;              // adds less removes, two's complement
    logic       writing_q;
    logic       aborted_q;
    logic       lookup_ref_q;
    logic [8:0] copies_q;

    assign take           = slot_take & offer_group_q[s/16] & offer_lane_q[s%16];
    assign done           = done_group_q[s/16] & done_lane_q[s%16];
    assign release_lookup = lookup_group_q[s/16] & lookup_lane_q[s%16];
    assign add            = add_group_q[s/16] & add_lane_q[s%16];
    assign remove_a       = remove_a_group_q[s/16] & remove_a_lane_q[s%16];
    assign remove_b       = remove_b_group_q[s/16] & remove_b_lane_q[s%16];
    assign net            = {1'b0, add} - {1'b0, remove_a} - {1'b0, remove_b};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        writing_q    <= 1'b0;
        aborted_q    <= 1'b0;
        lookup_ref_q <= 1'b0;
        copies_q     <= '0;
      end else begin
        if (take) begin
          writing_q    <= 1'b1;
          aborted_q    <= 1'b0;
          lookup_ref_q <= 1'b1;
        end else begin
          if (done) begin
            writing_q <= 1'b0;
            aborted_q <= done_abort_q;
          end
          if (release_lookup) begin
            lookup_ref_q <= 1'b0;
          end
        end
        if (add || remove_a || remove_b) begin
          copies_q <= copies_q + {{7{net[1]}}, net};
        end
      end
    end

    assign writing[s] = writing_q;
    assign aborted[s] = aborted_q;
    assign free[s]    = ~writing_q & ~lookup_ref_q & (copies_q == 9'd0);
  end

  // Slot numbers above 145 never occur, and read as complete and not written.
  logic [255:0] writing_all;
  logic [255:0] aborted_all;

  assign writing_all      = {{(256-SLOTS){1'b0}}, writing};
  assign aborted_all      = {{(256-SLOTS){1'b0}}, aborted};
  assign add_hidden       = writing_all[add_slot_q];
  assign state_complete_a = ~writing_all[state_slot_a] & ~aborted_all[state_slot_a];
  assign state_aborted_a  = aborted_all[state_slot_a];
  assign state_complete_b = ~writing_all[state_slot_b] & ~aborted_all[state_slot_b];
  assign state_aborted_b  = aborted_all[state_slot_b];

  // SLOT OFFER
  // The lowest free slot is found in two registered levels, first in each group of 16 and then
  // over the groups, in binary for the cell writer and decoded for the slots. The offer is
  // withheld for the two cycles after a take, while the slot vector catches up.
  logic [GROUPS*16-1:0] free_padded;
  logic [3:0]           group_first [GROUPS];
  logic [GROUPS-1:0]    group_any_q;
  logic [3:0]           group_first_q [GROUPS];
  logic [3:0]           first_group;
  logic [3:0]           first_lane;
  logic [7:0]           offer_next;
  logic                 take_q;
  logic                 offer_valid_q;
  logic [7:0]           offer_q;

  assign free_padded = {{(GROUPS*16-SLOTS){1'b0}}, free};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (free_padded[g*16+i]) begin
          group_first[g] = 4'(i);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any_q <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_first_q[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any_q[g]   <= |free_padded[g*16 +: 16];
        group_first_q[g] <= group_first[g];
      end
    end
  end

  always_comb begin
    first_group = '0;
    first_lane  = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any_q[g]) begin
        first_group = 4'(g);
        first_lane  = group_first_q[g];
      end
    end
    offer_next = {first_group, first_lane};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q        <= 1'b0;
      offer_valid_q <= 1'b0;
      offer_q       <= '0;
      offer_group_q <= '0;
      offer_lane_q  <= '0;
    end else begin
      take_q        <= slot_take;
      offer_valid_q <= ready_q & (|group_any_q) & ~slot_take & ~take_q;
      offer_q       <= offer_next;
      offer_group_q <= group_of(1'b1, offer_next[7:4]);
      offer_lane_q  <= lane_of(offer_next[3:0]);
    end
  end

  assign slot_offer_valid = offer_valid_q;
  assign slot_offer       = offer_q;

  // STATUS COUNTS
  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [4:0] sum;
    sum = '0;
    for (int i = 0; i < 16; i++) begin
      sum = sum + {4'd0, bits[i]};
    end
    return sum;
  endfunction

  function automatic logic [7:0] group_free_sum(input logic [4:0] counts [GROUPS]);
    logic [7:0] sum;
    sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      sum = sum + {3'd0, counts[g]};
    end
    return sum;
  endfunction

  logic [4:0] group_free_q [GROUPS];
  logic [7:0] free_slots_q;
  logic [9:0] free_desc_q;
  logic       core_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_free_q[g] <= '0;
      end
      free_slots_q <= '0;
      free_desc_q  <= '0;
      core_open_q  <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_free_q[g] <= count16(free_padded[g*16 +: 16]);
      end
      free_slots_q <= group_free_sum(group_free_q);
      free_desc_q  <= list_count_q + {7'd0, pool_count_q} + {9'd0, ret_valid_q};
      core_open_q  <= ready_q & (free_slots_q >= 8'd2) & ~lookup_hold;
    end
  end

  assign free_slots = ready_q ? free_slots_q : 8'd0;
  assign free_desc  = ready_q ? free_desc_q : 10'd0;
  assign dp_ready   = ready_q;
  assign core_open  = core_open_q;

  // DRAIN
  // Wait for the lookup or walk in progress, take each queue's tail, wait until every head has
  // reached its tail, then until the readers have finished the copies they held, and last until
  // those copies' bytes have left the egress FIFOs. The copy ends, the FIFO writes and the FIFO
  // test come from the writers' full flags and are registered first, which only makes the
  // drain later.
  localparam logic [2:0] DRAIN_IDLE    = 3'd0;
  localparam logic [2:0] DRAIN_PIPE    = 3'd1;
  localparam logic [2:0] DRAIN_QUEUES  = 3'd2;
  localparam logic [2:0] DRAIN_READERS = 3'd3;
  localparam logic [2:0] DRAIN_FIFOS   = 3'd4;

  logic [2:0]            drain_state_q;
  logic                  drain_done_q;
  logic [8:0]            snap_tail_q [QUEUES];
  logic [QUEUES-1:0]     reached_q;
  logic [QUEUES-1:0]     reached_now;
  logic [1:0]            held_a_q;       // copies reader A has dequeued and not yet finished
  logic [1:0]            held_b_q;
  logic [1:0]            left_a_q;
  logic [1:0]            left_b_q;
  logic [1:0]            left_a_next;
  logic [1:0]            left_b_next;
  logic [COUNT_BITS-1:0] written_a_q;    // FIFO writes since the readers finished
  logic [COUNT_BITS-1:0] written_b_q;
  logic                  flushed;
  logic                  flushed_q;
  logic                  copy_end_a_q;
  logic                  copy_end_b_q;
  logic                  fifo_wr_a_q;
  logic                  fifo_wr_b_q;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      reached_now[q] = reached_q[q] | (head_q[q] == snap_tail_q[q]);
    end
  end

  assign left_a_next = (drain_state_q == DRAIN_QUEUES) ? held_a_q - {1'b0, copy_end_a_q} :
                       left_a_q - {1'b0, copy_end_a_q & (left_a_q != 2'd0)};
  assign left_b_next = (drain_state_q == DRAIN_QUEUES) ? held_b_q - {1'b0, copy_end_b_q} :
                       left_b_q - {1'b0, copy_end_b_q & (left_b_q != 2'd0)};

  // The write side sees the FIFO fuller than it is, so the test errs on the late side.
  assign flushed = (fifo_count_a <= written_a_q) & (fifo_count_b <= written_b_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state_q <= DRAIN_IDLE;
      drain_done_q  <= 1'b0;
      reached_q     <= '0;
      held_a_q      <= '0;
      held_b_q      <= '0;
      left_a_q      <= '0;
      left_b_q      <= '0;
      written_a_q   <= '0;
      written_b_q   <= '0;
      flushed_q     <= 1'b0;
      copy_end_a_q  <= 1'b0;
      copy_end_b_q  <= 1'b0;
      fifo_wr_a_q   <= 1'b0;
      fifo_wr_b_q   <= 1'b0;
      for (int q = 0; q < QUEUES; q++) begin
        snap_tail_q[q] <= '0;
      end
    end else begin
      copy_end_a_q <= copy_end_a;
      copy_end_b_q <= copy_end_b;
      fifo_wr_a_q  <= fifo_wr_a;
      fifo_wr_b_q  <= fifo_wr_b;
      flushed_q    <= flushed & (drain_state_q == DRAIN_FIFOS);
      held_a_q     <= held_a_q + {1'b0, grant_a} - {1'b0, copy_end_a_q};
      held_b_q     <= held_b_q + {1'b0, grant_b} - {1'b0, copy_end_b_q};

      if (drain_req) begin
        drain_state_q <= DRAIN_PIPE;
        drain_done_q  <= 1'b0;
      end else begin
        case (drain_state_q)
          DRAIN_PIPE: begin
            if (!pipe_busy) begin
              for (int q = 0; q < QUEUES; q++) begin
                snap_tail_q[q] <= tail_q[q];
              end
              reached_q     <= '0;
              drain_state_q <= DRAIN_QUEUES;
            end
          end
          DRAIN_QUEUES: begin
            reached_q <= reached_now;
            if (&reached_now) begin
              left_a_q      <= left_a_next;
              left_b_q      <= left_b_next;
              drain_state_q <= DRAIN_READERS;
            end
          end
          DRAIN_READERS: begin
            left_a_q    <= left_a_next;
            left_b_q    <= left_b_next;
            written_a_q <= '0;
            written_b_q <= '0;
            if (left_a_next == 2'd0 && left_b_next == 2'd0) begin
              drain_state_q <= DRAIN_FIFOS;
            end
          end
          DRAIN_FIFOS: begin
            if (fifo_wr_a_q && written_a_q != COUNT_BITS'(FIFO_DEPTH)) begin
              written_a_q <= written_a_q + 1'b1;
            end
            if (fifo_wr_b_q && written_b_q != COUNT_BITS'(FIFO_DEPTH)) begin
              written_b_q <= written_b_q + 1'b1;
            end
            if (flushed_q) begin
              drain_done_q  <= 1'b1;
              drain_state_q <= DRAIN_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign drain_done = drain_done_q;

endmodule
