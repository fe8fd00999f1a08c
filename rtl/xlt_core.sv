// Core of the translator with every unit, the nine SRAMs, clocking, resets and scan outputs.
module xlt_core #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic       ing_clk,
  input  logic [7:0] ing_data,
  input  logic       ing_soc,
  input  logic [1:0] ing_tag,
  input  logic       ing_valid,
  output logic       ing_stall,

  output logic       ega_clk,
  output logic [7:0] ega_data,
  output logic       ega_soc,
  output logic [1:0] ega_tag,
  output logic       ega_valid,
  input  logic       ega_stall,

  output logic       egb_clk,
  output logic [7:0] egb_data,
  output logic       egb_soc,
  output logic [1:0] egb_tag,
  output logic       egb_valid,
  input  logic       egb_stall,

  input  logic       core_clk,
  input  logic       egr_clk,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       irq
);

  localparam int COUNT_BITS = $clog2(FIFO_DEPTH) + 1;

  // CLOCKS
  logic ing_clk_m;
  logic egr_clk_m;
  logic spi_clk_m;

  clk_mux u_ing_clk_mux (
    .clk0    (ing_clk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (ing_clk_m)
  );

  clk_mux u_egr_clk_mux (
    .clk0    (egr_clk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (egr_clk_m)
  );

  clk_mux u_spi_clk_mux (
    .clk0    (spi_sclk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (spi_clk_m)
  );

  assign ega_clk = egr_clk_m;
  assign egb_clk = egr_clk_m;

  // RESETS
  logic dp_soft_rst;
  logic ing_soft_rst;
  logic ega_soft_rst;
  logic egb_soft_rst;
  logic ing_side_rst;
  logic ega_side_rst;
  logic egb_side_rst;
  logic core_rst_n;
  logic dp_rst_n;
  logic ing_fifo_rd_rst_n;
  logic ing_rst_n;
  logic ega_fifo_wr_rst_n;
  logic egb_fifo_wr_rst_n;
  logic ega_rst_n;
  logic egb_rst_n;

  assign ing_side_rst = dp_soft_rst | ing_soft_rst;
  assign ega_side_rst = dp_soft_rst | ega_soft_rst;
  assign egb_side_rst = dp_soft_rst | egb_soft_rst;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .soft_rst  (1'b0),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_dp_rst (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .soft_rst  (dp_soft_rst),
    .test_mode (test_mode),
    .rst_n_out (dp_rst_n)
  );

  reset_sync u_ing_fifo_rd_rst (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .soft_rst  (ing_side_rst),
    .test_mode (test_mode),
    .rst_n_out (ing_fifo_rd_rst_n)
  );

  reset_sync u_ing_rst (
    .clk       (ing_clk_m),
    .arst_n    (rst_n),
    .soft_rst  (ing_side_rst),
    .test_mode (test_mode),
    .rst_n_out (ing_rst_n)
  );

  reset_sync u_ega_fifo_wr_rst (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .soft_rst  (ega_side_rst),
    .test_mode (test_mode),
    .rst_n_out (ega_fifo_wr_rst_n)
  );

  reset_sync u_egb_fifo_wr_rst (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .soft_rst  (egb_side_rst),
    .test_mode (test_mode),
    .rst_n_out (egb_fifo_wr_rst_n)
  );

  reset_sync u_ega_rst (
    .clk       (egr_clk_m),
    .arst_n    (rst_n),
    .soft_rst  (ega_side_rst),
    .test_mode (test_mode),
    .rst_n_out (ega_rst_n)
  );

  reset_sync u_egb_rst (
    .clk       (egr_clk_m),
    .arst_n    (rst_n),
    .soft_rst  (egb_side_rst),
    .test_mode (test_mode),
    .rst_n_out (egb_rst_n)
  );

  // INGRESS
  logic                  core_open;
  logic                  ing_wr_en;
  logic [10:0]           ing_wr_data;
  logic [COUNT_BITS-1:0] ing_wr_count;
  logic                  unused_ing_wr_full;
  logic                  hec_error_toggle;
  logic                  ing_rd_en;
  logic [10:0]           ing_rd_data;
  logic                  ing_rd_empty;

  ing_port #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_ing_port (
    .clk              (ing_clk_m),
    .rst_n            (ing_rst_n),
    .ing_data         (ing_data),
    .ing_soc          (ing_soc),
    .ing_tag          (ing_tag),
    .ing_valid        (ing_valid),
    .ing_stall        (ing_stall),
    .core_open        (core_open),
    .fifo_wr_en       (ing_wr_en),
    .fifo_wr_data     (ing_wr_data),
    .fifo_wr_count    (ing_wr_count),
    .hec_error_toggle (hec_error_toggle)
  );

  // The cell writer's pop decision fans out across the datapath, so it starts from a head register
  cdc_fifo #(
    .WIDTH         (11),
    .DEPTH         (FIFO_DEPTH),
    .HEAD_REGISTER (1'b1)
  ) u_ing_fifo (
    .wr_clk   (ing_clk_m),
    .wr_rst_n (ing_rst_n),
    .wr_en    (ing_wr_en),
    .wr_data  (ing_wr_data),
    .wr_full  (unused_ing_wr_full),
    .wr_count (ing_wr_count),
    .rd_clk   (core_clk),
    .rd_rst_n (ing_fifo_rd_rst_n),
    .rd_en    (ing_rd_en),
    .rd_data  (ing_rd_data),
    .rd_empty (ing_rd_empty)
  );

  // SRAM PORT SIGNALS
  // Collar order: vpdir, vpctx, vcdir, vcctx0, vcctx1, leaf, link, cbuf0, cbuf1
  logic        vpdir_req;
  logic [8:0]  vpdir_addr;
  logic [63:0] vpdir_rdata;
  logic        vpctx_req;
  logic [8:0]  vpctx_addr;
  logic [31:0] vpctx_rdata;
  logic        vcdir_req;
  logic [8:0]  vcdir_addr;
  logic [63:0] vcdir_rdata;
  logic        vcctx0_req;
  logic [8:0]  vcctx0_addr;
  logic [31:0] vcctx0_rdata;
  logic        vcctx1_req;
  logic [8:0]  vcctx1_addr;
  logic [31:0] vcctx1_rdata;
  logic        leaf_req;
  logic [8:0]  leaf_addr;
  logic [63:0] leaf_rdata;
  logic        link_req;
  logic        link_we;
  logic [8:0]  link_addr;
  logic [31:0] link_wdata;
  logic [31:0] link_rdata;
  logic        cbuf0_req;
  logic        cbuf0_we;
  logic [8:0]  cbuf0_addr;
  logic [63:0] cbuf0_wdata;
  logic [63:0] cbuf0_rdata;
  logic        cbuf1_req;
  logic        cbuf1_we;
  logic [8:0]  cbuf1_addr;
  logic [63:0] cbuf1_wdata;
  logic [63:0] cbuf1_rdata;

  // DATAPATH
  logic       slot_offer_valid;
  logic [7:0] slot_offer;
  logic       slot_take;
  logic       wr_done;
  logic       wr_done_abort;
  logic [7:0] wr_done_slot;
  logic       lookup_ready;
  logic       lookup_busy;
  logic       lookup_hold;
  logic       hdr_valid;
  logic [1:0] hdr_index;
  logic [7:0] hdr_byte;
  logic [1:0] hdr_tag;
  logic [7:0] hdr_slot;
  logic       hdr_cancel;
  logic       desc_avail;
  logic [2:0] spare_count;
  logic       walk_busy;
  logic       pipe_busy;
  logic       ctx_cycle;
  logic       ctx_strobe;
  logic       ctx_is_vc;
  logic [4:0] ctx_flags;
  logic [8:0] ctx_head;
  logic [9:0] ctx_ptr;
  logic [7:0] ctx_slot;
  logic       end_strobe;
  logic       end_miss;
  logic       walk_req;
  logic [8:0] walk_addr;
  logic       enq_reserve;
  logic       enq_valid;
  logic [2:0] enq_queue;
  logic [7:0] enq_slot;
  logic [9:0] enq_ptr;
  logic [1:0] enq_kind;
  logic       enq_keep;
  logic       lk_release;
  logic [7:0] lk_release_slot;

  logic       dp_ready;
  logic [7:0] free_slots;
  logic [9:0] free_desc;
  logic       drain_req;
  logic       drain_done;
  logic       ev_cell;
  logic       ev_miss;
  logic       ev_walk_error;
  logic       ev_copy_a;
  logic       ev_copy_b;
  logic       ev_discard_a;
  logic       ev_discard_b;
  logic       ev_abort;

  logic [3:0] queue_ready_a;
  logic       deq_req_a;
  logic [1:0] deq_queue_a;
  logic       deq_gnt_a;
  logic       deq_valid_a;
  logic [7:0] state_slot_a;
  logic       state_complete_a;
  logic       state_aborted_a;
  logic       rel_a;
  logic [7:0] rel_slot_a;
  logic       hdr_rd_req_a;
  logic [1:0] hdr_rd_kind_a;
  logic [9:0] hdr_rd_ptr_a;
  logic       hdr_rd_gnt_a;
  logic       cb_req_a;
  logic       cb_bank_a;
  logic [8:0] cb_row_a;
  logic       cb_gnt_a;

  logic [3:0] queue_ready_b;
  logic       deq_req_b;
  logic [1:0] deq_queue_b;
  logic       deq_gnt_b;
  logic       deq_valid_b;
  logic [7:0] state_slot_b;
  logic       state_complete_b;
  logic       state_aborted_b;
  logic       rel_b;
  logic [7:0] rel_slot_b;
  logic       hdr_rd_req_b;
  logic [1:0] hdr_rd_kind_b;
  logic [9:0] hdr_rd_ptr_b;
  logic       hdr_rd_gnt_b;
  logic       cb_req_b;
  logic       cb_bank_b;
  logic [8:0] cb_row_b;
  logic       cb_gnt_b;

  logic                  ega_wr_en;
  logic [10:0]           ega_wr_data;
  logic                  ega_wr_full;
  logic [COUNT_BITS-1:0] ega_wr_count;
  logic                  egb_wr_en;
  logic [10:0]           egb_wr_data;
  logic                  egb_wr_full;
  logic [COUNT_BITS-1:0] egb_wr_count;
  logic                  copy_end_a;
  logic                  copy_end_b;

  cell_writer u_cell_writer (
    .clk              (core_clk),
    .rst_n            (dp_rst_n),
    .fifo_rd_data     (ing_rd_data),
    .fifo_rd_empty    (ing_rd_empty),
    .fifo_rd_en       (ing_rd_en),
    .ing_abort        (ing_soft_rst),
    .slot_offer_valid (slot_offer_valid),
    .slot_offer       (slot_offer),
    .slot_take        (slot_take),
    .wr_done          (wr_done),
    .wr_done_abort    (wr_done_abort),
    .wr_done_slot     (wr_done_slot),
    .lookup_ready     (lookup_ready),
    .hdr_valid        (hdr_valid),
    .hdr_index        (hdr_index),
    .hdr_byte         (hdr_byte),
    .hdr_tag          (hdr_tag),
    .hdr_slot         (hdr_slot),
    .hdr_cancel       (hdr_cancel),
    .cbuf0_req        (cbuf0_req),
    .cbuf0_we         (cbuf0_we),
    .cbuf0_addr       (cbuf0_addr),
    .cbuf0_wdata      (cbuf0_wdata),
    .cbuf1_req        (cbuf1_req),
    .cbuf1_we         (cbuf1_we),
    .cbuf1_addr       (cbuf1_addr),
    .cbuf1_wdata      (cbuf1_wdata),
    .rd_req_a         (cb_req_a),
    .rd_bank_a        (cb_bank_a),
    .rd_row_a         (cb_row_a),
    .rd_gnt_a         (cb_gnt_a),
    .rd_req_b         (cb_req_b),
    .rd_bank_b        (cb_bank_b),
    .rd_row_b         (cb_row_b),
    .rd_gnt_b         (cb_gnt_b),
    .ev_cell          (ev_cell),
    .ev_abort         (ev_abort)
  );

  lookup u_lookup (
    .clk           (core_clk),
    .rst_n         (dp_rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_index     (hdr_index),
    .hdr_byte      (hdr_byte),
    .hdr_tag       (hdr_tag),
    .hdr_slot      (hdr_slot),
    .hdr_cancel    (hdr_cancel),
    .desc_avail    (desc_avail),
    .walk_busy     (walk_busy),
    .lookup_ready  (lookup_ready),
    .lookup_busy   (lookup_busy),
    .lookup_hold   (lookup_hold),
    .vpdir_req     (vpdir_req),
    .vpdir_addr    (vpdir_addr),
    .vpdir_rdata   (vpdir_rdata[40:0]),
    .vpctx_req     (vpctx_req),
    .vpctx_addr    (vpctx_addr),
    .vpctx_rdata   (vpctx_rdata),
    .vcdir_req     (vcdir_req),
    .vcdir_addr    (vcdir_addr),
    .vcdir_rdata   (vcdir_rdata[41:0]),
    .vcctx0_req    (vcctx0_req),
    .vcctx0_addr   (vcctx0_addr),
    .vcctx0_rdata  (vcctx0_rdata),
    .vcctx1_req    (vcctx1_req),
    .vcctx1_addr   (vcctx1_addr),
    .vcctx1_rdata  (vcctx1_rdata),
    .leaf_req      (leaf_req),
    .leaf_addr     (leaf_addr),
    .ctx_cycle     (ctx_cycle),
    .ctx_strobe    (ctx_strobe),
    .ctx_is_vc     (ctx_is_vc),
    .ctx_flags     (ctx_flags),
    .ctx_head      (ctx_head),
    .ctx_ptr       (ctx_ptr),
    .ctx_slot      (ctx_slot),
    .end_strobe    (end_strobe),
    .end_miss      (end_miss),
    .walk_req      (walk_req),
    .walk_addr     (walk_addr),
    .hdr_rd_req_a  (hdr_rd_req_a),
    .hdr_rd_kind_a (hdr_rd_kind_a),
    .hdr_rd_ptr_a  (hdr_rd_ptr_a),
    .hdr_rd_gnt_a  (hdr_rd_gnt_a),
    .hdr_rd_req_b  (hdr_rd_req_b),
    .hdr_rd_kind_b (hdr_rd_kind_b),
    .hdr_rd_ptr_b  (hdr_rd_ptr_b),
    .hdr_rd_gnt_b  (hdr_rd_gnt_b)
  );

  replicator u_replicator (
    .clk             (core_clk),
    .rst_n           (dp_rst_n),
    .ctx_cycle       (ctx_cycle),
    .ctx_strobe      (ctx_strobe),
    .ctx_is_vc       (ctx_is_vc),
    .ctx_flags       (ctx_flags),
    .ctx_head        (ctx_head),
    .ctx_ptr         (ctx_ptr),
    .ctx_slot        (ctx_slot),
    .end_strobe      (end_strobe),
    .end_miss        (end_miss),
    .lookup_busy     (lookup_busy),
    .leaf_head       (leaf_rdata[63:60]),
    .leaf_next       (leaf_rdata[8:0]),
    .walk_req        (walk_req),
    .walk_addr       (walk_addr),
    .spare_count     (spare_count),
    .enq_reserve     (enq_reserve),
    .enq_valid       (enq_valid),
    .enq_queue       (enq_queue),
    .enq_slot        (enq_slot),
    .enq_ptr         (enq_ptr),
    .enq_kind        (enq_kind),
    .enq_keep        (enq_keep),
    .lk_release      (lk_release),
    .lk_release_slot (lk_release_slot),
    .walk_busy       (walk_busy),
    .pipe_busy       (pipe_busy),
    .ev_miss         (ev_miss),
    .ev_walk_error   (ev_walk_error)
  );

  queue_mgr #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_queue_mgr (
    .clk              (core_clk),
    .rst_n            (dp_rst_n),
    .link_req         (link_req),
    .link_we          (link_we),
    .link_addr        (link_addr),
    .link_wdata       (link_wdata),
    .link_next        (link_rdata[8:0]),
    .enq_reserve      (enq_reserve),
    .enq_valid        (enq_valid),
    .enq_queue        (enq_queue),
    .enq_slot         (enq_slot),
    .enq_ptr          (enq_ptr),
    .enq_kind         (enq_kind),
    .enq_keep         (enq_keep),
    .spare_count      (spare_count),
    .desc_avail       (desc_avail),
    .queue_ready_a    (queue_ready_a),
    .deq_req_a        (deq_req_a),
    .deq_queue_a      (deq_queue_a),
    .deq_gnt_a        (deq_gnt_a),
    .deq_valid_a      (deq_valid_a),
    .queue_ready_b    (queue_ready_b),
    .deq_req_b        (deq_req_b),
    .deq_queue_b      (deq_queue_b),
    .deq_gnt_b        (deq_gnt_b),
    .deq_valid_b      (deq_valid_b),
    .slot_offer_valid (slot_offer_valid),
    .slot_offer       (slot_offer),
    .slot_take        (slot_take),
    .wr_done          (wr_done),
    .wr_done_abort    (wr_done_abort),
    .wr_done_slot     (wr_done_slot),
    .lk_release       (lk_release),
    .lk_release_slot  (lk_release_slot),
    .rel_a            (rel_a),
    .rel_slot_a       (rel_slot_a),
    .rel_b            (rel_b),
    .rel_slot_b       (rel_slot_b),
    .state_slot_a     (state_slot_a),
    .state_complete_a (state_complete_a),
    .state_aborted_a  (state_aborted_a),
    .state_slot_b     (state_slot_b),
    .state_complete_b (state_complete_b),
    .state_aborted_b  (state_aborted_b),
    .lookup_hold      (lookup_hold),
    .pipe_busy        (pipe_busy),
    .core_open        (core_open),
    .dp_ready         (dp_ready),
    .free_slots       (free_slots),
    .free_desc        (free_desc),
    .copy_end_a       (copy_end_a),
    .copy_end_b       (copy_end_b),
    .fifo_wr_a        (ega_wr_en),
    .fifo_count_a     (ega_wr_count),
    .fifo_wr_b        (egb_wr_en),
    .fifo_count_b     (egb_wr_count),
    .drain_req        (drain_req),
    .drain_done       (drain_done)
  );

  assign copy_end_a = ev_copy_a | ev_discard_a;
  assign copy_end_b = ev_copy_b | ev_discard_b;

  egress_reader u_ega_reader (
    .clk           (core_clk),
    .rst_n         (dp_rst_n),
    .port_reset    (ega_soft_rst),
    .queue_ready   (queue_ready_a),
    .deq_req       (deq_req_a),
    .deq_queue     (deq_queue_a),
    .deq_gnt       (deq_gnt_a),
    .deq_valid     (deq_valid_a),
    .deq_fields    (link_rdata[29:9]),
    .state_slot    (state_slot_a),
    .slot_complete (state_complete_a),
    .slot_aborted  (state_aborted_a),
    .rel           (rel_a),
    .rel_slot      (rel_slot_a),
    .hdr_req       (hdr_rd_req_a),
    .hdr_kind      (hdr_rd_kind_a),
    .hdr_ptr       (hdr_rd_ptr_a),
    .hdr_gnt       (hdr_rd_gnt_a),
    .vpctx_vpi     (vpctx_rdata[11:0]),
    .vcctx0_hdr    (vcctx0_rdata[27:0]),
    .vcctx1_hdr    (vcctx1_rdata[27:0]),
    .leaf_hdr      (leaf_rdata[59:32]),
    .cb_req        (cb_req_a),
    .cb_bank       (cb_bank_a),
    .cb_row        (cb_row_a),
    .cb_gnt        (cb_gnt_a),
    .cbuf0_rdata   (cbuf0_rdata),
    .cbuf1_rdata   (cbuf1_rdata),
    .fifo_wr_en    (ega_wr_en),
    .fifo_wr_data  (ega_wr_data),
    .fifo_wr_full  (ega_wr_full),
    .other_discard (1'b0),
    .ev_copy       (ev_copy_a),
    .ev_discard    (ev_discard_a)
  );

  egress_reader u_egb_reader (
    .clk           (core_clk),
    .rst_n         (dp_rst_n),
    .port_reset    (egb_soft_rst),
    .queue_ready   (queue_ready_b),
    .deq_req       (deq_req_b),
    .deq_queue     (deq_queue_b),
    .deq_gnt       (deq_gnt_b),
    .deq_valid     (deq_valid_b),
    .deq_fields    (link_rdata[29:9]),
    .state_slot    (state_slot_b),
    .slot_complete (state_complete_b),
    .slot_aborted  (state_aborted_b),
    .rel           (rel_b),
    .rel_slot      (rel_slot_b),
    .hdr_req       (hdr_rd_req_b),
    .hdr_kind      (hdr_rd_kind_b),
    .hdr_ptr       (hdr_rd_ptr_b),
    .hdr_gnt       (hdr_rd_gnt_b),
    .vpctx_vpi     (vpctx_rdata[11:0]),
    .vcctx0_hdr    (vcctx0_rdata[27:0]),
    .vcctx1_hdr    (vcctx1_rdata[27:0]),
    .leaf_hdr      (leaf_rdata[59:32]),
    .cb_req        (cb_req_b),
    .cb_bank       (cb_bank_b),
    .cb_row        (cb_row_b),
    .cb_gnt        (cb_gnt_b),
    .cbuf0_rdata   (cbuf0_rdata),
    .cbuf1_rdata   (cbuf1_rdata),
    .fifo_wr_en    (egb_wr_en),
    .fifo_wr_data  (egb_wr_data),
    .fifo_wr_full  (egb_wr_full),
    .other_discard (ev_discard_a),
    .ev_copy       (ev_copy_b),
    .ev_discard    (ev_discard_b)
  );

  // EGRESS
  logic                  ega_rd_en;
  logic [10:0]           ega_rd_data;
  logic                  ega_rd_empty;
  logic                  egb_rd_en;
  logic [10:0]           egb_rd_data;
  logic                  egb_rd_empty;
  logic [7:0]            ega_data_func;

  cdc_fifo #(
    .WIDTH (11),
    .DEPTH (FIFO_DEPTH)
  ) u_ega_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (ega_fifo_wr_rst_n),
    .wr_en    (ega_wr_en),
    .wr_data  (ega_wr_data),
    .wr_full  (ega_wr_full),
    .wr_count (ega_wr_count),
    .rd_clk   (egr_clk_m),
    .rd_rst_n (ega_rst_n),
    .rd_en    (ega_rd_en),
    .rd_data  (ega_rd_data),
    .rd_empty (ega_rd_empty)
  );

  cdc_fifo #(
    .WIDTH (11),
    .DEPTH (FIFO_DEPTH)
  ) u_egb_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (egb_fifo_wr_rst_n),
    .wr_en    (egb_wr_en),
    .wr_data  (egb_wr_data),
    .wr_full  (egb_wr_full),
    .wr_count (egb_wr_count),
    .rd_clk   (egr_clk_m),
    .rd_rst_n (egb_rst_n),
    .rd_en    (egb_rd_en),
    .rd_data  (egb_rd_data),
    .rd_empty (egb_rd_empty)
  );

  eg_port u_ega_port (
    .clk           (egr_clk_m),
    .rst_n         (ega_rst_n),
    .fifo_rd_en    (ega_rd_en),
    .fifo_rd_data  (ega_rd_data),
    .fifo_rd_empty (ega_rd_empty),
    .eg_data       (ega_data_func),
    .eg_soc        (ega_soc),
    .eg_tag        (ega_tag),
    .eg_valid      (ega_valid),
    .eg_stall      (ega_stall)
  );

  eg_port u_egb_port (
    .clk           (egr_clk_m),
    .rst_n         (egb_rst_n),
    .fifo_rd_en    (egb_rd_en),
    .fifo_rd_data  (egb_rd_data),
    .fifo_rd_empty (egb_rd_empty),
    .eg_data       (egb_data),
    .eg_soc        (egb_soc),
    .eg_tag        (egb_tag),
    .eg_valid      (egb_valid),
    .eg_stall      (egb_stall)
  );

  // SPI AND REGISTERS
  logic                  spi_wr_req;
  logic                  spi_rd_req;
  logic [7:0]            spi_addr;
  logic [31:0]           spi_wdata;
  logic [31:0]           spi_rdata;
  logic                  spi_rd_ack;
  logic [8:0]            h_req;
  logic                  h_we;
  logic [8:0]            h_addr;
  logic [63:0]           h_wdata;
  logic [8:0]            h_gnt;
  logic [4:0][63:0]      h_rdata_64;
  logic [3:0][31:0]      h_rdata_32;
  logic                  bist_start;
  logic                  bist_busy;
  logic                  bist_done;
  logic [8:0]            bist_fail;
  logic                  bist_active;
  logic [8:0]            bist_sel;
  logic                  bist_men;
  logic                  bist_we;
  logic [8:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_cmp;
  logic                  bist_expect;
  logic                  bist_clear;

  spi_slave u_spi_slave (
    .sclk      (spi_clk_m),
    .cs_n      (spi_cs_n),
    .mosi      (spi_mosi),
    .miso      (spi_miso),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .wr_req    (spi_wr_req),
    .rd_req    (spi_rd_req),
    .addr      (spi_addr),
    .wdata     (spi_wdata),
    .rdata     (spi_rdata),
    .rd_ack    (spi_rd_ack)
  );

  csr u_csr (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .spi_wr_req       (spi_wr_req),
    .spi_rd_req       (spi_rd_req),
    .spi_addr         (spi_addr),
    .spi_wdata        (spi_wdata),
    .spi_rdata        (spi_rdata),
    .spi_rd_ack       (spi_rd_ack),
    .dp_soft_rst      (dp_soft_rst),
    .ing_soft_rst     (ing_soft_rst),
    .ega_soft_rst     (ega_soft_rst),
    .egb_soft_rst     (egb_soft_rst),
    .dp_ready         (dp_ready),
    .free_slots       (free_slots),
    .free_desc        (free_desc),
    .drain_req        (drain_req),
    .drain_done       (drain_done),
    .ev_cell          (ev_cell),
    .ev_miss          (ev_miss),
    .ev_walk_error    (ev_walk_error),
    .ev_copy_a        (ev_copy_a),
    .ev_copy_b        (ev_copy_b),
    .ev_discard       (ev_discard_a | ev_discard_b),
    .ev_abort         (ev_abort),
    .hec_error_toggle (hec_error_toggle),
    .h_req            (h_req),
    .h_we             (h_we),
    .h_addr           (h_addr),
    .h_wdata          (h_wdata),
    .h_gnt            (h_gnt),
    .h_rdata_64       (h_rdata_64),
    .h_rdata_32       (h_rdata_32),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .irq              (irq)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .bist_active (bist_active),
    .bist_sel    (bist_sel),
    .bist_men    (bist_men),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  assign h_rdata_64[0] = vpdir_rdata;
  assign h_rdata_64[1] = vcdir_rdata;
  assign h_rdata_64[2] = leaf_rdata;
  assign h_rdata_64[3] = cbuf0_rdata;
  assign h_rdata_64[4] = cbuf1_rdata;
  assign h_rdata_32[0] = vpctx_rdata;
  assign h_rdata_32[1] = vcctx0_rdata;
  assign h_rdata_32[2] = vcctx1_rdata;
  assign h_rdata_32[3] = link_rdata;

  // COLLARS AND SRAMS
  logic [8:0]  sram_men;
  logic [8:0]  sram_wen;
  logic [8:0]  sram_ren;
  logic [8:0]  sram_bist_en;
  logic [8:0]  sram_bist_men;
  logic [8:0]  sram_bist_wen;
  logic [8:0]  sram_bist_ren;
  logic [8:0]  sram_addr [9];
  logic [8:0]  sram_bist_addr [9];
  logic [63:0] vpdir_din;
  logic [63:0] vpdir_dout;
  logic [63:0] vpdir_bist_din;
  logic [31:0] vpctx_din;
  logic [31:0] vpctx_dout;
  logic [31:0] vpctx_bist_din;
  logic [63:0] vcdir_din;
  logic [63:0] vcdir_dout;
  logic [63:0] vcdir_bist_din;
  logic [31:0] vcctx0_din;
  logic [31:0] vcctx0_dout;
  logic [31:0] vcctx0_bist_din;
  logic [31:0] vcctx1_din;
  logic [31:0] vcctx1_dout;
  logic [31:0] vcctx1_bist_din;
  logic [63:0] leaf_din;
  logic [63:0] leaf_dout;
  logic [63:0] leaf_bist_din;
  logic [31:0] link_din;
  logic [31:0] link_dout;
  logic [31:0] link_bist_din;
  logic [63:0] cbuf0_din;
  logic [63:0] cbuf0_dout;
  logic [63:0] cbuf0_bist_din;
  logic [63:0] cbuf1_din;
  logic [63:0] cbuf1_dout;
  logic [63:0] cbuf1_bist_din;

  mbist_collar #(.WIDTH(64)) u_vpdir_collar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .f_req          (vpdir_req),
    .f_we           (1'b0),
    .f_addr         (vpdir_addr),
    .f_wdata        (64'd0),
    .rdata          (vpdir_rdata),
    .h_req          (h_req[0]),
    .h_we           (h_we),
    .h_addr         (h_addr),
    .h_wdata        (h_wdata),
    .h_gnt          (h_gnt[0]),
    .bist_active    (bist_active),
    .bist_sel       (bist_sel[0]),
    .bist_men       (bist_men),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[0]),
    .sram_men       (sram_men[0]),
    .sram_wen       (sram_wen[0]),
    .sram_ren       (sram_ren[0]),
    .sram_addr      (sram_addr[0]),
    .sram_din       (vpdir_din),
    .sram_dout      (vpdir_dout),
    .sram_bist_en   (sram_bist_en[0]),
    .sram_bist_men  (sram_bist_men[0]),
    .sram_bist_wen  (sram_bist_wen[0]),
    .sram_bist_ren  (sram_bist_ren[0]),
    .sram_bist_addr (sram_bist_addr[0]),
    .sram_bist_din  (vpdir_bist_din)
  );

  sram_512x64 u_vpdir (
    .clk       (core_clk),
    .men       (sram_men[0]),
    .wen       (sram_wen[0]),
    .ren       (sram_ren[0]),
    .addr      (sram_addr[0]),
    .din       (vpdir_din),
    .dout      (vpdir_dout),
    .bist_en   (sram_bist_en[0]),
    .bist_men  (sram_bist_men[0]),
    .bist_wen  (sram_bist_wen[0]),
    .bist_ren  (sram_bist_ren[0]),
    .bist_addr (sram_bist_addr[0]),
    .bist_din  (vpdir_bist_din)
  );

  mbist_collar #(.WIDTH(32)) u_vpctx_collar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .f_req          (vpctx_req),
    .f_we           (1'b0),
    .f_addr         (vpctx_addr),
    .f_wdata        (32'd0),
    .rdata          (vpctx_rdata),
    .h_req          (h_req[1]),
    .h_we           (h_we),
    .h_addr         (h_addr),
    .h_wdata        (h_wdata[31:0]),
    .h_gnt          (h_gnt[1]),
    .bist_active    (bist_active),
    .bist_sel       (bist_sel[1]),
    .bist_men       (bist_men),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[1]),
    .sram_men       (sram_men[1]),
    .sram_wen       (sram_wen[1]),
    .sram_ren       (sram_ren[1]),
    .sram_addr      (sram_addr[1]),
    .sram_din       (vpctx_din),
    .sram_dout      (vpctx_dout),
    .sram_bist_en   (sram_bist_en[1]),
    .sram_bist_men  (sram_bist_men[1]),
    .sram_bist_wen  (sram_bist_wen[1]),
    .sram_bist_ren  (sram_bist_ren[1]),
    .sram_bist_addr (sram_bist_addr[1]),
    .sram_bist_din  (vpctx_bist_din)
  );

  sram_512x32 u_vpctx (
    .clk       (core_clk),
    .men       (sram_men[1]),
    .wen       (sram_wen[1]),
    .ren       (sram_ren[1]),
    .addr      (sram_addr[1]),
    .din       (vpctx_din),
    .dout      (vpctx_dout),
    .bist_en   (sram_bist_en[1]),
    .bist_men  (sram_bist_men[1]),
    .bist_wen  (sram_bist_wen[1]),
    .bist_ren  (sram_bist_ren[1]),
    .bist_addr (sram_bist_addr[1]),
    .bist_din  (vpctx_bist_din)
  );

  mbist_collar #(.WIDTH(64)) u_vcdir_collar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .f_req          (vcdir_req),
    .f_we           (1'b0),
    .f_addr         (vcdir_addr),
    .f_wdata        (64'd0),
    .rdata          (vcdir_rdata),
    .h_req          (h_req[2]),
    .h_we           (h_we),
    .h_addr         (h_addr),
    .h_wdata        (h_wdata),
    .h_gnt          (h_gnt[2]),
    .bist_active    (bist_active),
    .bist_sel       (bist_sel[2]),
    .bist_men       (bist_men),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[2]),
    .sram_men       (sram_men[2]),
    .sram_wen       (sram_wen[2]),
    .sram_ren       (sram_ren[2]),
    .sram_addr      (sram_addr[2]),
    .sram_din       (vcdir_din),
    .sram_dout      (vcdir_dout),
    .sram_bist_en   (sram_bist_en[2]),
    .sram_bist_men  (sram_bist_men[2]),
    .sram_bist_wen  (sram_bist_wen[2]),
    .sram_bist_ren  (sram_bist_ren[2]),
    .sram_bist_addr (sram_bist_addr[2]),
    .sram_bist_din  (vcdir_bist_din)
  );

  sram_512x64 u_vcdir (
    .clk       (core_clk),
    .men       (sram_men[2]),
    .wen       (sram_wen[2]),
    .ren       (sram_ren[2]),
    .addr      (sram_addr[2]),
    .din       (vcdir_din),
    .dout      (vcdir_dout),
    .bist_en   (sram_bist_en[2]),
    .bist_men  (sram_bist_men[2]),
    .bist_wen  (sram_bist_wen[2]),
    .bist_ren  (sram_bist_ren[2]),
    .bist_addr (sram_bist_addr[2]),
    .bist_din  (vcdir_bist_din)
  );

  mbist_collar #(.WIDTH(32)) u_vcctx0_collar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .f_req          (vcctx0_req),
    .f_we           (1'b0),
    .f_addr         (vcctx0_addr),
    .f_wdata        (32'd0),
    .rdata          (vcctx0_rdata),
    .h_req          (h_req[3]),
    .h_we           (h_we),
    .h_addr         (h_addr),
    .h_wdata        (h_wdata[31:0]),
    .h_gnt          (h_gnt[3]),
    .bist_active    (bist_active),
    .bist_sel       (bist_sel[3]),
    .bist_men       (bist_men),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[3]),
    .sram_men       (sram_men[3]),
    .sram_wen       (sram_wen[3]),
    .sram_ren       (sram_ren[3]),
    .sram_addr      (sram_addr[3]),
    .sram_din       (vcctx0_din),
    .sram_dout      (vcctx0_dout),
    .sram_bist_en   (sram_bist_en[3]),
    .sram_bist_men  (sram_bist_men[3]),
    .sram_bist_wen  (sram_bist_wen[3]),
    .sram_bist_ren  (sram_bist_ren[3]),
    .sram_bist_addr (sram_bist_addr[3]),
    .sram_bist_din  (vcctx0_bist_din)
  );

  sram_512x32 u_vcctx0 (
    .clk       (core_clk),
    .men       (sram_men[3]),
    .wen       (sram_wen[3]),
    .ren       (sram_ren[3]),
    .addr      (sram_addr[3]),
    .din       (vcctx0_din),
    .dout      (vcctx0_dout),
    .bist_en   (sram_bist_en[3]),
    .bist_men  (sram_bist_men[3]),
    .bist_wen  (sram_bist_wen[3]),
    .bist_ren  (sram_bist_ren[3]),
    .bist_addr (sram_bist_addr[3]),
    .bist_din  (vcctx0_bist_din)
  );

  mbist_collar #(.WIDTH(32)) u_vcctx1_collar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .f_req          (vcctx1_req),
    .f_we           (1'b0),
    .f_addr         (vcctx1_addr),
    .f_wdata        (32'd0),
    .rdata          (vcctx1_rdata),
    .h_req          (h_req[4]),
    .h_we           (h_we),
    .h_addr         (h_addr),
    .h_wdata        (h_wdata[31:0]),
    .h_gnt          (h_gnt[4]),
    .bist_active    (bist_active),
    .bist_sel       (bist_sel[4]),
    .bist_men       (bist_men),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[4]),
    .sram_men       (sram_men[4]),
    .sram_wen       (sram_wen[4]),
    .sram_ren       (sram_ren[4]),
    .sram_addr      (sram_addr[4]),
    .sram_din       (vcctx1_din),
    .sram_dout      (vcctx1_dout),
    .sram_bist_en   (sram_bist_en[4]),
    .sram_bist_men  (sram_bist_men[4]),
    .sram_bist_wen  (sram_bist_wen[4]),
    .sram_bist_ren  (sram_bist_ren[4]),
    .sram_bist_addr (sram_bist_addr[4]),
    .sram_bist_din  (vcctx1_bist_din)
  );

  sram_512x32 u_vcctx1 (
    .clk       (core_clk),
    .men       (sram_men[4]),
    .wen       (sram_wen[4]),
    .ren       (sram_ren[4]),
    .addr      (sram_addr[4]),
    .din       (vcctx1_din),
    .dout      (vcctx1_dout),
    .bist_en   (sram_bist_en[4]),
    .bist_men  (sram_bist_men[4]),
    .bist_wen  (sram_bist_wen[4]),
    .bist_ren  (sram_bist_ren[4]),
    .bist_addr (sram_bist_addr[4]),
    .bist_din  (vcctx1_bist_din)
  );

  mbist_collar #(.WIDTH(64)) u_leaf_collar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .f_req          (leaf_req),
    .f_we           (1'b0),
    .f_addr         (leaf_addr),
    .f_wdata        (64'd0),
    .rdata          (leaf_rdata),
    .h_req          (h_req[5]),
    .h_we           (h_we),
    .h_addr         (h_addr),
    .h_wdata        (h_wdata),
    .h_gnt          (h_gnt[5]),
    .bist_active    (bist_active),
    .bist_sel       (bist_sel[5]),
    .bist_men       (bist_men),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[5]),
    .sram_men       (sram_men[5]),
    .sram_wen       (sram_wen[5]),
    .sram_ren       (sram_ren[5]),
    .sram_addr      (sram_addr[5]),
    .sram_din       (leaf_din),
    .sram_dout      (leaf_dout),
    .sram_bist_en   (sram_bist_en[5]),
    .sram_bist_men  (sram_bist_men[5]),
    .sram_bist_wen  (sram_bist_wen[5]),
    .sram_bist_ren  (sram_bist_ren[5]),
    .sram_bist_addr (sram_bist_addr[5]),
    .sram_bist_din  (leaf_bist_din)
  );

  sram_512x64 u_leaf (
    .clk       (core_clk),
    .men       (sram_men[5]),
    .wen       (sram_wen[5]),
    .ren       (sram_ren[5]),
    .addr      (sram_addr[5]),
    .din       (leaf_din),
    .dout      (leaf_dout),
    .bist_en   (sram_bist_en[5]),
    .bist_men  (sram_bist_men[5]),
    .bist_wen  (sram_bist_wen[5]),
    .bist_ren  (sram_bist_ren[5]),
    .bist_addr (sram_bist_addr[5]),
    .bist_din  (leaf_bist_din)
  );

  mbist_collar #(.WIDTH(32)) u_link_collar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .f_req          (link_req),
    .f_we           (link_we),
    .f_addr         (link_addr),
    .f_wdata        (link_wdata),
    .rdata          (link_rdata),
    .h_req          (h_req[6]),
    .h_we           (h_we),
    .h_addr         (h_addr),
    .h_wdata        (h_wdata[31:0]),
    .h_gnt          (h_gnt[6]),
    .bist_active    (bist_active),
    .bist_sel       (bist_sel[6]),
    .bist_men       (bist_men),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[6]),
    .sram_men       (sram_men[6]),
    .sram_wen       (sram_wen[6]),
    .sram_ren       (sram_ren[6]),
    .sram_addr      (sram_addr[6]),
    .sram_din       (link_din),
    .sram_dout      (link_dout),
    .sram_bist_en   (sram_bist_en[6]),
    .sram_bist_men  (sram_bist_men[6]),
    .sram_bist_wen  (sram_bist_wen[6]),
    .sram_bist_ren  (sram_bist_ren[6]),
    .sram_bist_addr (sram_bist_addr[6]),
    .sram_bist_din  (link_bist_din)
  );

  sram_512x32 u_link (
    .clk       (core_clk),
    .men       (sram_men[6]),
    .wen       (sram_wen[6]),
    .ren       (sram_ren[6]),
    .addr      (sram_addr[6]),
    .din       (link_din),
    .dout      (link_dout),
    .bist_en   (sram_bist_en[6]),
    .bist_men  (sram_bist_men[6]),
    .bist_wen  (sram_bist_wen[6]),
    .bist_ren  (sram_bist_ren[6]),
    .bist_addr (sram_bist_addr[6]),
    .bist_din  (link_bist_din)
  );

  mbist_collar #(.WIDTH(64)) u_cbuf0_collar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .f_req          (cbuf0_req),
    .f_we           (cbuf0_we),
    .f_addr         (cbuf0_addr),
    .f_wdata        (cbuf0_wdata),
    .rdata          (cbuf0_rdata),
    .h_req          (h_req[7]),
    .h_we           (h_we),
    .h_addr         (h_addr),
    .h_wdata        (h_wdata),
    .h_gnt          (h_gnt[7]),
    .bist_active    (bist_active),
    .bist_sel       (bist_sel[7]),
    .bist_men       (bist_men),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[7]),
    .sram_men       (sram_men[7]),
    .sram_wen       (sram_wen[7]),
    .sram_ren       (sram_ren[7]),
    .sram_addr      (sram_addr[7]),
    .sram_din       (cbuf0_din),
    .sram_dout      (cbuf0_dout),
    .sram_bist_en   (sram_bist_en[7]),
    .sram_bist_men  (sram_bist_men[7]),
    .sram_bist_wen  (sram_bist_wen[7]),
    .sram_bist_ren  (sram_bist_ren[7]),
    .sram_bist_addr (sram_bist_addr[7]),
    .sram_bist_din  (cbuf0_bist_din)
  );

  sram_512x64 u_cbuf0 (
    .clk       (core_clk),
    .men       (sram_men[7]),
    .wen       (sram_wen[7]),
    .ren       (sram_ren[7]),
    .addr      (sram_addr[7]),
    .din       (cbuf0_din),
    .dout      (cbuf0_dout),
    .bist_en   (sram_bist_en[7]),
    .bist_men  (sram_bist_men[7]),
    .bist_wen  (sram_bist_wen[7]),
    .bist_ren  (sram_bist_ren[7]),
    .bist_addr (sram_bist_addr[7]),
    .bist_din  (cbuf0_bist_din)
  );

  mbist_collar #(.WIDTH(64)) u_cbuf1_collar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .f_req          (cbuf1_req),
    .f_we           (cbuf1_we),
    .f_addr         (cbuf1_addr),
    .f_wdata        (cbuf1_wdata),
    .rdata          (cbuf1_rdata),
    .h_req          (h_req[8]),
    .h_we           (h_we),
    .h_addr         (h_addr),
    .h_wdata        (h_wdata),
    .h_gnt          (h_gnt[8]),
    .bist_active    (bist_active),
    .bist_sel       (bist_sel[8]),
    .bist_men       (bist_men),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[8]),
    .sram_men       (sram_men[8]),
    .sram_wen       (sram_wen[8]),
    .sram_ren       (sram_ren[8]),
    .sram_addr      (sram_addr[8]),
    .sram_din       (cbuf1_din),
    .sram_dout      (cbuf1_dout),
    .sram_bist_en   (sram_bist_en[8]),
    .sram_bist_men  (sram_bist_men[8]),
    .sram_bist_wen  (sram_bist_wen[8]),
    .sram_bist_ren  (sram_bist_ren[8]),
    .sram_bist_addr (sram_bist_addr[8]),
    .sram_bist_din  (cbuf1_bist_din)
  );

  sram_512x64 u_cbuf1 (
    .clk       (core_clk),
    .men       (sram_men[8]),
    .wen       (sram_wen[8]),
    .ren       (sram_ren[8]),
    .addr      (sram_addr[8]),
    .din       (cbuf1_din),
    .dout      (cbuf1_dout),
    .bist_en   (sram_bist_en[8]),
    .bist_men  (sram_bist_men[8]),
    .bist_wen  (sram_bist_wen[8]),
    .bist_ren  (sram_bist_ren[8]),
    .bist_addr (sram_bist_addr[8]),
    .bist_din  (cbuf1_bist_din)
  );

  // SCAN OUTPUTS
  // Each ega_data pin carries its chain's scan output in test mode. The tie cells hold the
  // scan_out nets until the stitch replaces them with the last flop of each chain.
  logic [7:0] scan_out;

  sg13g2_tielo u_scan_out_tie_0 (.L_LO (scan_out[0]));
  sg13g2_tielo u_scan_out_tie_1 (.L_LO (scan_out[1]));
  sg13g2_tielo u_scan_out_tie_2 (.L_LO (scan_out[2]));
  sg13g2_tielo u_scan_out_tie_3 (.L_LO (scan_out[3]));
  sg13g2_tielo u_scan_out_tie_4 (.L_LO (scan_out[4]));
  sg13g2_tielo u_scan_out_tie_5 (.L_LO (scan_out[5]));
  sg13g2_tielo u_scan_out_tie_6 (.L_LO (scan_out[6]));
  sg13g2_tielo u_scan_out_tie_7 (.L_LO (scan_out[7]));

  sg13g2_mux2_2 u_scan_out_mux_0 (.A0 (ega_data_func[0]), .A1 (scan_out[0]), .S (test_mode), .X (ega_data[0]));
  sg13g2_mux2_2 u_scan_out_mux_1 (.A0 (ega_data_func[1]), .A1 (scan_out[1]), .S (test_mode), .X (ega_data[1]));
  sg13g2_mux2_2 u_scan_out_mux_2 (.A0 (ega_data_func[2]), .A1 (scan_out[2]), .S (test_mode), .X (ega_data[2]));
  sg13g2_mux2_2 u_scan_out_mux_3 (.A0 (ega_data_func[3]), .A1 (scan_out[3]), .S (test_mode), .X (ega_data[3]));
  sg13g2_mux2_2 u_scan_out_mux_4 (.A0 (ega_data_func[4]), .A1 (scan_out[4]), .S (test_mode), .X (ega_data[4]));
  sg13g2_mux2_2 u_scan_out_mux_5 (.A0 (ega_data_func[5]), .A1 (scan_out[5]), .S (test_mode), .X (ega_data[5]));
  sg13g2_mux2_2 u_scan_out_mux_6 (.A0 (ega_data_func[6]), .A1 (scan_out[6]), .S (test_mode), .X (ega_data[6]));
  sg13g2_mux2_2 u_scan_out_mux_7 (.A0 (ega_data_func[7]), .A1 (scan_out[7]), .S (test_mode), .X (ega_data[7]));

endmodule
