// Two-level popcount lookup of each cell header in the directory and context tables.
module lookup (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hdr_valid,
  input  logic [1:0]  hdr_index,
  input  logic [7:0]  hdr_byte,
  input  logic [1:0]  hdr_tag,
  input  logic [7:0]  hdr_slot,
  input  logic        hdr_cancel,
  input  logic        desc_avail,
  input  logic        walk_busy,
  output logic        lookup_ready,
  output logic        lookup_busy,
  output logic        lookup_hold,

  output logic        vpdir_req,
  output logic [8:0]  vpdir_addr,
  input  logic [40:0] vpdir_rdata,
  output logic        vpctx_req,
  output logic [8:0]  vpctx_addr,
  input  logic [31:0] vpctx_rdata,
  output logic        vcdir_req,
  output logic [8:0]  vcdir_addr,
  input  logic [41:0] vcdir_rdata,
  output logic        vcctx0_req,
  output logic [8:0]  vcctx0_addr,
  input  logic [31:0] vcctx0_rdata,
  output logic        vcctx1_req,
  output logic [8:0]  vcctx1_addr,
  input  logic [31:0] vcctx1_rdata,
  output logic        leaf_req,
  output logic [8:0]  leaf_addr,

  output logic        ctx_cycle,
  output logic        ctx_strobe,
  output logic        ctx_is_vc,
  output logic [4:0]  ctx_flags,      // context bits 31:27
  output logic [8:0]  ctx_head,       // context bits 8:0
  output logic [9:0]  ctx_ptr,
  output logic [7:0]  ctx_slot,
  output logic        end_strobe,
  output logic        end_miss,
  input  logic        walk_req,
  input  logic [8:0]  walk_addr,

  input  logic        hdr_rd_req_a,
  input  logic [1:0]  hdr_rd_kind_a,
  input  logic [9:0]  hdr_rd_ptr_a,
  output logic        hdr_rd_gnt_a,
  input  logic        hdr_rd_req_b,
  input  logic [1:0]  hdr_rd_kind_b,
  input  logic [9:0]  hdr_rd_ptr_b,
  output logic        hdr_rd_gnt_b
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] WAIT1   = 2'd1;
  localparam logic [1:0] RUN     = 2'd2;
  localparam logic [1:0] RESTART = 2'd3;

  localparam logic [1:0] KIND_VP   = 2'd0;
  localparam logic [1:0] KIND_VC   = 2'd1;
  localparam logic [1:0] KIND_LEAF = 2'd2;

  // Count of set bits, as a balanced tree of small adders
  function automatic logic [4:0] popcount31(input logic [30:0] bits);
    logic [31:0] padded;
    logic [1:0]  level1 [16];
    logic [2:0]  level2 [8];
    logic [3:0]  level3 [4];
    logic [4:0]  level4 [2];
    padded = {1'b0, bits};
    for (int i = 0; i < 16; i++) begin
      level1[i] = {1'b0, padded[2*i]} + {1'b0, padded[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    end
    return level4[0] + level4[1];
  endfunction

  // Bitmap bits below index n
  function automatic logic [30:0] below(input logic [4:0] n);
    logic [30:0] mask;
    for (int i = 0; i < 31; i++) begin
      mask[i] = (5'(i) < n);
    end
    return mask;
  endfunction

  logic [1:0]  state;
  logic [1:0]  tag_q;
  logic [7:0]  slot_q;
  logic [7:0]  byte0_q;
  logic [7:0]  byte1_q;
  logic [7:0]  byte2_q;
  logic [3:0]  vci_nibble_q;      // VCI[3:0] from header byte 3
  logic        got2_q;
  logic        got3_q;
  logic        vci_mask_ok_q;
  logic        cancel_q;
  logic        start_q;           // the VP directory read goes out in this cycle
  logic [30:0] vpi_mask_q;
  logic [30:0] vci_mask_q;

  logic        vpdir_pend_q;
  logic        vpdir_data_q;      // VP directory word in vpdir_rdata
  logic        vpctx_pend_q;
  logic        vpctx_data_q;
  logic        vcdir_pend_q;
  logic        vcdir_data_q;
  logic        vcctx_pend_q;
  logic        vcctx_data_q;

  logic        hit_vp_q;
  logic        hit_vc_q;
  logic        range_ok_q;
  logic [8:0]  vpctx_ptr_q;
  logic [9:0]  vcctx_ptr_q;

  logic [4:0]  vpi_low;
  logic [4:0]  vci_low;
  logic [10:0] vci_group;
  logic [31:0] vpdir_bitmap;
  logic [31:0] vcdir_bitmap;
  logic        byte0_in;
  logic        byte1_in;
  logic        issue_vpdir;
  logic        first_start;
  logic        can_start;
  logic        vp_end;
  logic        vp_miss;
  logic        vp_handoff;
  logic        vc_restart;
  logic        go_vcdir;
  logic        vcdir_end;
  logic        vcdir_restart;
  logic        go_vcctx;
  logic        vc_end;
  logic        vc_handoff;
  logic        wait_cancel;
  logic [8:0]  vpctx_step;
  logic [9:0]  vcctx_step;
  logic        lookup_vpctx;
  logic        lookup_vcdir_ok;
  logic        lookup_vcctx;
  logic [31:0] ctx_word;
  logic [17:0] unused_ctx_bits;   // translation fields, read by the egress readers
  logic [3:0]  target_a;
  logic [3:0]  target_b;
  logic [3:0]  busy_map;
  logic [3:0]  grant_a;
  logic [3:0]  grant_b;

  // HEADER FIELDS
  assign vpi_low   = {byte0_q[0], byte1_q[7:4]};
  assign vci_group = {byte1_q[3:0], byte2_q[7:1]};
  assign vci_low   = {byte2_q[0], vci_nibble_q};
  assign vpdir_bitmap = vpdir_rdata[31:0];
  assign vcdir_bitmap = vcdir_rdata[31:0];
  assign byte0_in  = hdr_valid & (hdr_index == 2'd0);
  assign byte1_in  = hdr_valid & (hdr_index == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q   <= '0;
      slot_q  <= '0;
      byte0_q <= '0;
      byte1_q <= '0;
      byte2_q <= '0;
      vci_nibble_q <= '0;
    end else if (hdr_valid) begin
      case (hdr_index)
        2'd0: begin
          byte0_q <= hdr_byte;
          tag_q   <= hdr_tag;
          slot_q  <= hdr_slot;
        end
        2'd1: byte1_q <= hdr_byte;
        2'd2: byte2_q <= hdr_byte;
        default: vci_nibble_q <= hdr_byte[7:4];
      endcase
    end
  end

  // The masks are registered from the header bytes, so that the popcount cycle starts from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vpi_mask_q    <= '0;
      vci_mask_q    <= '0;
      got2_q        <= 1'b0;
      got3_q        <= 1'b0;
      vci_mask_ok_q <= 1'b0;
    end else begin
      vpi_mask_q    <= below(vpi_low);
      vci_mask_q    <= below(vci_low);
      vci_mask_ok_q <= got3_q & ~byte0_in;
      if (byte0_in) begin
        got2_q <= 1'b0;
        got3_q <= 1'b0;
      end else if (hdr_valid && hdr_index == 2'd2) begin
        got2_q <= 1'b1;
      end else if (hdr_valid && hdr_index == 2'd3) begin
        got3_q <= 1'b1;
      end
    end
  end

  // DECISIONS
  // The VP directory read waits for the previous walk and for a spare descriptor, so the walk
  // never runs twice and the first enqueue always has its spare. Its first issue goes out a
  // cycle after the second header byte, from a register, because the byte comes through the
  // cell writer's pop decision and the read request reaches the host grant of the collar.
  // Header bytes 2 and 3 that arrive too late for the pipeline send the lookup back to the VP
  // directory once all four are in, which still meets the latency counted from the fourth byte.
  assign can_start     = ~walk_busy & desc_avail;
  assign first_start   = (state == WAIT1) & byte1_in & can_start & ~hdr_cancel;
  assign issue_vpdir   = start_q |
                         ((state == RESTART) & got3_q & can_start & ~cancel_q & ~hdr_cancel);
  assign wait_cancel   = ((state == WAIT1) | (state == RESTART)) & (hdr_cancel | cancel_q);
  assign lookup_hold   = ((state == WAIT1) | (state == RESTART)) & ~can_start;

  assign vp_end        = vpctx_data_q & (cancel_q | ~hit_vp_q);
  assign vp_miss       = vpctx_data_q & ~cancel_q & ~hit_vp_q;
  assign vp_handoff    = vpctx_data_q & ~cancel_q & hit_vp_q & vpctx_rdata[31];
  assign vc_restart    = vpctx_data_q & ~cancel_q & hit_vp_q & ~vpctx_rdata[31] & ~got2_q;
  assign go_vcdir      = vpctx_data_q & ~cancel_q & hit_vp_q & ~vpctx_rdata[31] & got2_q;

  assign vcdir_end     = vcdir_data_q & (cancel_q | ~range_ok_q);
  assign vcdir_restart = vcdir_data_q & ~cancel_q & range_ok_q & ~vci_mask_ok_q;
  assign go_vcctx      = vcdir_data_q & ~cancel_q & range_ok_q & vci_mask_ok_q;

  assign vc_end        = vcctx_data_q & (cancel_q | ~hit_vc_q);
  assign vc_handoff    = vcctx_data_q & ~cancel_q & hit_vc_q;

  assign end_strobe    = wait_cancel | vp_end | vcdir_end | vc_end;
  assign end_miss      = vp_miss |
                         (vcdir_data_q & ~cancel_q & ~range_ok_q) |
                         (vcctx_data_q & ~cancel_q & ~hit_vc_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      cancel_q <= 1'b0;
      start_q  <= 1'b0;
    end else begin
      start_q <= first_start;
      case (state)
        IDLE: begin
          if (byte0_in) begin
            state <= WAIT1;
          end
        end
        WAIT1: begin
          if (wait_cancel) begin
            state <= IDLE;
          end else if (first_start) begin
            state <= RUN;
          end else if (byte1_in) begin
            state <= RESTART;
          end
        end
        RUN: begin
          if (vp_end || vp_handoff || vcdir_end || vc_end || vc_handoff) begin
            state <= IDLE;
          end else if (vc_restart || vcdir_restart) begin
            state <= RESTART;
          end
        end
        default: begin
          if (wait_cancel) begin
            state <= IDLE;
          end else if (issue_vpdir) begin
            state <= RUN;
          end
        end
      endcase
      if (state == IDLE) begin
        cancel_q <= 1'b0;
      end else if (hdr_cancel) begin
        cancel_q <= 1'b1;
      end
    end
  end

  assign lookup_busy  = (state != IDLE);
  assign lookup_ready = (state == IDLE);

  // PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vpdir_pend_q <= 1'b0;
      vpdir_data_q <= 1'b0;
      vpctx_pend_q <= 1'b0;
      vpctx_data_q <= 1'b0;
      vcdir_pend_q <= 1'b0;
      vcdir_data_q <= 1'b0;
      vcctx_pend_q <= 1'b0;
      vcctx_data_q <= 1'b0;
    end else begin
      vpdir_pend_q <= issue_vpdir;
      vpdir_data_q <= vpdir_pend_q;
      vpctx_pend_q <= vpdir_data_q;
      vpctx_data_q <= vpctx_pend_q;
      vcdir_pend_q <= go_vcdir;
      vcdir_data_q <= vcdir_pend_q;
      vcctx_pend_q <= go_vcctx;
      vcctx_data_q <= vcctx_pend_q;
    end
  end

  // ADDRESS STEPS
  // Each step runs from the capture register through the popcount and the base add to the
  // next macro's address pins, with nothing else in the cycle.
  assign vpctx_step = vpdir_rdata[40:32] + {4'd0, popcount31(vpdir_rdata[30:0] & vpi_mask_q)};
  assign vcctx_step = vcdir_rdata[41:32] + {5'd0, popcount31(vcdir_rdata[30:0] & vci_mask_q)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_vp_q    <= 1'b0;
      hit_vc_q    <= 1'b0;
      range_ok_q  <= 1'b0;
      vpctx_ptr_q <= '0;
      vcctx_ptr_q <= '0;
    end else begin
      if (vpdir_data_q) begin
        hit_vp_q    <= vpdir_bitmap[vpi_low];
        vpctx_ptr_q <= vpctx_step;
      end
      if (vpctx_data_q) begin
        range_ok_q <= ({1'b0, vci_group} < vpctx_rdata[20:9]);
      end
      if (vcdir_data_q) begin
        hit_vc_q    <= vcdir_bitmap[vci_low];
        vcctx_ptr_q <= vcctx_step;
      end
    end
  end

  // HANDOFF TO THE REPLICATOR
  assign ctx_strobe = (vpctx_data_q & ~cancel_q & hit_vp_q) | vc_handoff;
  assign ctx_cycle  = vpctx_data_q | vcctx_data_q;
  assign ctx_is_vc  = vcctx_data_q;
  assign ctx_word   = vcctx_data_q ? (vcctx_ptr_q[0] ? vcctx1_rdata : vcctx0_rdata) : vpctx_rdata;
  assign ctx_flags  = ctx_word[31:27];
  assign ctx_head   = ctx_word[8:0];
  assign unused_ctx_bits = ctx_word[26:9];
  assign ctx_ptr    = vcctx_data_q ? vcctx_ptr_q : {1'b0, vpctx_ptr_q};
  assign ctx_slot   = slot_q;

  // SHARED TABLE PORTS
  // The lookup and walk go first. Egress header reads take the cycles left, reader A before B.
  assign lookup_vpctx    = vpdir_data_q;
  assign lookup_vcdir_ok = vpctx_data_q & ~cancel_q & hit_vp_q & got2_q;
  assign lookup_vcctx    = vcdir_data_q & ~cancel_q & range_ok_q & vci_mask_ok_q;
  assign busy_map        = {walk_req, lookup_vcctx, lookup_vcctx, lookup_vpctx};

  always_comb begin
    target_a = 4'b0000;
    case (hdr_rd_kind_a)
      KIND_VP:   target_a = 4'b0001;
      KIND_VC:   target_a = hdr_rd_ptr_a[0] ? 4'b0100 : 4'b0010;
      KIND_LEAF: target_a = 4'b1000;
      default:   target_a = 4'b0000;
    endcase
    target_b = 4'b0000;
    case (hdr_rd_kind_b)
      KIND_VP:   target_b = 4'b0001;
      KIND_VC:   target_b = hdr_rd_ptr_b[0] ? 4'b0100 : 4'b0010;
      KIND_LEAF: target_b = 4'b1000;
      default:   target_b = 4'b0000;
    endcase
  end

  assign grant_a      = {4{hdr_rd_req_a}} & target_a & ~busy_map;
  assign grant_b      = {4{hdr_rd_req_b}} & target_b & ~busy_map & ~grant_a;
  assign hdr_rd_gnt_a = |grant_a;
  assign hdr_rd_gnt_b = |grant_b;

  assign vpdir_req   = issue_vpdir;
  assign vpdir_addr  = {tag_q, byte0_q[7:1]};

  assign vpctx_req   = lookup_vpctx | grant_a[0] | grant_b[0];
  assign vpctx_addr  = ({9{lookup_vpctx}} & vpctx_step) |
                       ({9{grant_a[0]}} & hdr_rd_ptr_a[8:0]) |
                       ({9{grant_b[0]}} & hdr_rd_ptr_b[8:0]);

  assign vcdir_req   = lookup_vcdir_ok;
  assign vcdir_addr  = vpctx_rdata[8:0] + vci_group[8:0];

  assign vcctx0_req  = lookup_vcctx | grant_a[1] | grant_b[1];
  assign vcctx0_addr = ({9{lookup_vcctx}} & vcctx_step[9:1]) |
                       ({9{grant_a[1]}} & hdr_rd_ptr_a[9:1]) |
                       ({9{grant_b[1]}} & hdr_rd_ptr_b[9:1]);
  assign vcctx1_req  = lookup_vcctx | grant_a[2] | grant_b[2];
  assign vcctx1_addr = ({9{lookup_vcctx}} & vcctx_step[9:1]) |
                       ({9{grant_a[2]}} & hdr_rd_ptr_a[9:1]) |
                       ({9{grant_b[2]}} & hdr_rd_ptr_b[9:1]);

  assign leaf_req    = walk_req | grant_a[3] | grant_b[3];
  assign leaf_addr   = ({9{walk_req}} & walk_addr) |
                       ({9{grant_a[3]}} & hdr_rd_ptr_a[8:0]) |
                       ({9{grant_b[3]}} & hdr_rd_ptr_b[8:0]);

endmodule
