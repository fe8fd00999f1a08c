// Registers, counters, interrupt, soft resets, table access and BIST start.
module csr (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             spi_wr_req,
  input  logic             spi_rd_req,
  input  logic [7:0]       spi_addr,
  input  logic [31:0]      spi_wdata,
  output logic [31:0]      spi_rdata,
  output logic             spi_rd_ack,

  output logic             dp_soft_rst,
  output logic             ing_soft_rst,
  output logic             ega_soft_rst,
  output logic             egb_soft_rst,

  input  logic             dp_ready,
  input  logic [7:0]       free_slots,
  input  logic [9:0]       free_desc,
  output logic             drain_req,
  input  logic             drain_done,

  input  logic             ev_cell,
  input  logic             ev_miss,
  input  logic             ev_walk_error,
  input  logic             ev_copy_a,
  input  logic             ev_copy_b,
  input  logic             ev_discard,
  input  logic             ev_abort,
  input  logic             hec_error_toggle,

  output logic [8:0]       h_req,
  output logic             h_we,
  output logic [8:0]       h_addr,
  output logic [63:0]      h_wdata,
  input  logic [8:0]       h_gnt,
  input  logic [4:0][63:0] h_rdata_64,
  input  logic [3:0][31:0] h_rdata_32,

  output logic             bist_start,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [8:0]       bist_fail,

  output logic             irq
);

  localparam logic [31:0] DEVICE_ID = 32'h584C_5401;

  localparam logic [5:0] REG_ID          = 6'h00;
  localparam logic [5:0] REG_CTRL        = 6'h01;
  localparam logic [5:0] REG_STATUS      = 6'h02;
  localparam logic [5:0] REG_IRQ_STATUS  = 6'h03;
  localparam logic [5:0] REG_IRQ_ENABLE  = 6'h04;
  localparam logic [5:0] REG_TBL_ADDR    = 6'h05;
  localparam logic [5:0] REG_TBL_DATA_LO = 6'h06;
  localparam logic [5:0] REG_TBL_DATA_HI = 6'h07;
  localparam logic [5:0] REG_TBL_STATUS  = 6'h08;
  localparam logic [5:0] REG_BIST_CTRL   = 6'h09;
  localparam logic [5:0] REG_BIST_STATUS = 6'h0A;
  localparam logic [5:0] REG_DRAIN       = 6'h0B;
  localparam logic [5:0] REG_SCRATCH     = 6'h0C;
  localparam logic [5:0] REG_CNT_FIRST   = 6'h10;
  localparam logic [5:0] REG_FREE_SLOTS  = 6'h18;
  localparam logic [5:0] REG_FREE_DESC   = 6'h19;

  localparam int COUNTERS = 8;

  // SPI REQUEST EDGES
  logic       wr_level;
  logic       rd_level;
  logic       wr_level_prev;
  logic       rd_level_prev;
  logic       wr_strobe;
  logic       rd_strobe;
  logic       reg_valid;
  logic [5:0] reg_index;

  // A level that is already high when reset ends must not count as a request,
  // so the synchronizer and the edge detector both reset to 1.
  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b11)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_wr_req, spi_rd_req}),
    .q     ({wr_level, rd_level})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_level_prev <= 1'b1;
      rd_level_prev <= 1'b1;
    end else begin
      wr_level_prev <= wr_level;
      rd_level_prev <= rd_level;
    end
  end

  assign wr_strobe = wr_level & ~wr_level_prev;
  assign rd_strobe = rd_level & ~rd_level_prev;
  assign reg_valid = (spi_addr[7:6] == 2'b00);
  assign reg_index = spi_addr[5:0];

  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_tbl_addr;
  logic write_tbl_lo;
  logic write_tbl_hi;
  logic write_bist;
  logic write_drain;
  logic write_scratch;

  always_comb begin
    write_ctrl       = 1'b0;
    write_irq_status = 1'b0;
    write_irq_enable = 1'b0;
    write_tbl_addr   = 1'b0;
    write_tbl_lo     = 1'b0;
    write_tbl_hi     = 1'b0;
    write_bist       = 1'b0;
    write_drain      = 1'b0;
    write_scratch    = 1'b0;
    if (wr_strobe && reg_valid) begin
      case (reg_index)
        REG_CTRL:        write_ctrl       = 1'b1;
        REG_IRQ_STATUS:  write_irq_status = 1'b1;
        REG_IRQ_ENABLE:  write_irq_enable = 1'b1;
        REG_TBL_ADDR:    write_tbl_addr   = 1'b1;
        REG_TBL_DATA_LO: write_tbl_lo     = 1'b1;
        REG_TBL_DATA_HI: write_tbl_hi     = 1'b1;
        REG_BIST_CTRL:   write_bist       = 1'b1;
        REG_DRAIN:       write_drain      = 1'b1;
        REG_SCRATCH:     write_scratch    = 1'b1;
        default:         ;
      endcase
    end
  end

  // CONTROL AND SOFT RESETS
  logic [3:0] ctrl;
  logic       bist_starting;
  logic       bist_in_progress;
  logic       bist_launch;

  assign bist_in_progress = bist_starting | bist_start | bist_busy;
  assign bist_launch      = write_bist & spi_wdata[0] & ~bist_in_progress;

  // DP_RUN cannot be set while BIST owns the SRAMs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
    end else if (bist_launch) begin
      ctrl[0] <= 1'b0;
    end else if (write_ctrl) begin
      ctrl <= {spi_wdata[3:1], spi_wdata[0] & ~bist_in_progress};
    end
  end

  assign dp_soft_rst  = ~ctrl[0];
  assign ing_soft_rst = ctrl[1];
  assign ega_soft_rst = ctrl[2];
  assign egb_soft_rst = ctrl[3];

  // BIST START
  logic [3:0] bist_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_starting <= 1'b0;
      bist_wait     <= '0;
      bist_start    <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (bist_launch) begin
        bist_starting <= 1'b1;
        bist_wait     <= 4'd15;
      end else if (bist_starting) begin
        bist_wait <= bist_wait - 1'b1;
        if (bist_wait == 4'd0) begin
          bist_starting <= 1'b0;
          bist_start    <= 1'b1;
        end
      end
    end
  end

  logic bist_done_prev;
  logic bist_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_prev <= 1'b0;
    end else begin
      bist_done_prev <= bist_done;
    end
  end

  assign bist_finished = bist_done & ~bist_done_prev;

  // DRAIN
  logic drain_done_prev;
  logic drain_finished;
  logic drain_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_req       <= 1'b0;
      drain_done_prev <= 1'b0;
      drain_flag      <= 1'b0;
    end else begin
      drain_req       <= write_drain & spi_wdata[0];
      drain_done_prev <= drain_done;
      if ((write_drain && spi_wdata[0]) || dp_soft_rst) begin
        drain_flag <= 1'b0;
      end else if (drain_finished) begin
        drain_flag <= 1'b1;
      end
    end
  end

  assign drain_finished = drain_done & ~drain_done_prev;

  // HEC ERROR TOGGLE
  logic hec_synced;
  logic hec_prev;
  logic hec_event;

  sync_2ff u_hec_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hec_error_toggle),
    .q     (hec_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hec_prev <= 1'b0;
    end else begin
      hec_prev <= hec_synced;
    end
  end

  // An ingress reset returns the toggle to 0, which is no error
  assign hec_event = (hec_synced ^ hec_prev) & ~ing_soft_rst & ~dp_soft_rst;

  // COUNTERS
  // Events are registered first, and each counter steps in two halves of 16 bits. The upper half
  // takes its carry from a flag, kept a cycle ahead, that marks the lower half as all ones. No
  // carry then runs through 32 bits, and both halves change together, so every read is exact.
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0]       count_event_q;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       low_full;        // count_low is 16'hFFFF
  logic [COUNTERS-1:0][31:0] counter;

  assign count_event = {ev_abort, ev_discard, ev_copy_b, ev_copy_a, ev_walk_error, ev_miss, hec_event, ev_cell};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event_q <= '0;
      count_low     <= '0;
      count_high    <= '0;
      low_full      <= '0;
    end else begin
      count_event_q <= count_event;
      for (int i = 0; i < COUNTERS; i++) begin
        if (count_event_q[i]) begin
          count_low[i] <= count_low[i] + 1'b1;
          low_full[i]  <= (count_low[i] == 16'hFFFE);
          if (low_full[i]) begin
            count_high[i] <= count_high[i] + 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter[i] = {count_high[i], count_low[i]};
    end
  end

  // INTERRUPT
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [5:0] irq_set;

  assign irq_set = {count_event_q[7], drain_finished, bist_finished, count_event_q[3], count_event_q[2], count_event_q[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~spi_wdata[5:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (write_irq_enable) begin
        irq_enable <= spi_wdata[5:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // TABLE ACCESS
  logic [9:0]  tbl_addr;
  logic [2:0]  tbl_table;
  logic [31:0] tbl_lo;
  logic [31:0] tbl_hi;
  logic        tbl_busy;
  logic        tbl_refused;
  logic        tbl_reading;
  logic [3:0]  tbl_macro;
  logic        granted;          // the access went to its macro in the last cycle
  logic        read_wait_q;

  logic [9:0]  start_addr;
  logic [2:0]  start_table;
  logic        start_read;
  logic        start_write;
  logic        start_any;
  logic        refuse;
  logic [3:0]  start_macro;
  logic [8:0]  start_macro_addr;

  assign start_read  = write_tbl_addr & spi_wdata[31];
  assign start_write = write_tbl_lo;
  assign start_any   = start_read | start_write;
  assign start_addr  = start_read ? spi_wdata[9:0] : tbl_addr;
  assign start_table = start_read ? spi_wdata[14:12] : tbl_table;

  // Tables of 1,024 words are two macros, picked by address bit 0
  always_comb begin
    start_macro_addr = start_addr[8:0];
    case (start_table)
      3'd0:    start_macro = 4'd0;
      3'd1:    start_macro = 4'd1;
      3'd2:    start_macro = 4'd2;
      3'd3:    start_macro = start_addr[0] ? 4'd4 : 4'd3;
      3'd4:    start_macro = 4'd5;
      3'd5:    start_macro = 4'd6;
      default: start_macro = start_addr[0] ? 4'd8 : 4'd7;
    endcase
    if (start_table == 3'd3 || start_table == 3'd6) begin
      start_macro_addr = start_addr[9:1];
    end
  end

  assign granted = |(h_req & h_gnt);

  assign refuse = bist_in_progress
                | (start_table == 3'd7)
                | (start_write & ctrl[0] & (start_table == 3'd5 || start_table == 3'd6));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_addr    <= '0;
      tbl_table   <= '0;
      tbl_lo      <= '0;
      tbl_hi      <= '0;
      tbl_busy    <= 1'b0;
      tbl_refused <= 1'b0;
      tbl_reading <= 1'b0;
      tbl_macro   <= '0;
      h_req       <= '0;
      h_we        <= 1'b0;
      h_addr      <= '0;
      read_wait_q <= 1'b0;
    end else begin
      read_wait_q <= granted & tbl_reading;

      if (write_tbl_addr) begin
        tbl_addr  <= spi_wdata[9:0];
        tbl_table <= spi_wdata[14:12];
      end
      if (write_tbl_hi) begin
        tbl_hi <= spi_wdata;
      end
      if (write_tbl_lo) begin
        tbl_lo <= spi_wdata;
      end

      if (start_any) begin
        tbl_refused <= refuse;
        if (!refuse) begin
          tbl_busy    <= 1'b1;
          tbl_reading <= start_read;
          tbl_macro   <= start_macro;
          h_req       <= 9'(1) << start_macro;
          h_we        <= start_write;
          h_addr      <= start_macro_addr;
          if (start_write) begin
            tbl_addr <= tbl_addr + 1'b1;
          end
        end
      end

      if (granted) begin
        h_req <= '0;
        if (!tbl_reading) begin
          tbl_busy <= 1'b0;
        end
      end

      // Read data reaches the capture register one cycle after the grant
      if (read_wait_q) begin
        tbl_busy <= 1'b0;
        case (tbl_macro)
          4'd0:    {tbl_hi, tbl_lo} <= h_rdata_64[0];
          4'd1:    {tbl_hi, tbl_lo} <= {32'h0, h_rdata_32[0]};
          4'd2:    {tbl_hi, tbl_lo} <= h_rdata_64[1];
          4'd3:    {tbl_hi, tbl_lo} <= {32'h0, h_rdata_32[1]};
          4'd4:    {tbl_hi, tbl_lo} <= {32'h0, h_rdata_32[2]};
          4'd5:    {tbl_hi, tbl_lo} <= h_rdata_64[2];
          4'd6:    {tbl_hi, tbl_lo} <= {32'h0, h_rdata_32[3]};
          4'd7:    {tbl_hi, tbl_lo} <= h_rdata_64[3];
          default: {tbl_hi, tbl_lo} <= h_rdata_64[4];
        endcase
      end
    end
  end

  assign h_wdata = {tbl_hi, tbl_lo};

  // SCRATCH
  logic [31:0] scratch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write_scratch) begin
      scratch <= spi_wdata;
    end
  end

  // READ BACK
  logic [31:0] read_value;
  logic        bist_status_busy;

  assign bist_status_busy = bist_in_progress;

  always_comb begin
    read_value = '0;
    if (reg_valid) begin
      case (reg_index)
        REG_ID:          read_value = DEVICE_ID;
        REG_CTRL:        read_value = {28'h0, ctrl};
        REG_STATUS:      read_value = {28'h0, tbl_busy, drain_flag, bist_status_busy, dp_ready};
        REG_IRQ_STATUS:  read_value = {26'h0, irq_status};
        REG_IRQ_ENABLE:  read_value = {26'h0, irq_enable};
        REG_TBL_ADDR:    read_value = {17'h0, tbl_table, 2'b00, tbl_addr};
        REG_TBL_DATA_LO: read_value = tbl_lo;
        REG_TBL_DATA_HI: read_value = tbl_hi;
        REG_TBL_STATUS:  read_value = {30'h0, tbl_refused, tbl_busy};
        REG_BIST_STATUS: read_value = {7'h0, bist_fail, 13'h0, bist_done & ~|bist_fail, bist_done, bist_status_busy};
        REG_SCRATCH:     read_value = scratch;
        REG_FREE_SLOTS:  read_value = {24'h0, ctrl[0] ? free_slots : 8'h0};
        REG_FREE_DESC:   read_value = {22'h0, ctrl[0] ? free_desc : 10'h0};
        default: begin
          if (reg_index[5:3] == REG_CNT_FIRST[5:3]) begin
            read_value = counter[reg_index[2:0]];
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_rdata  <= '0;
      spi_rd_ack <= 1'b0;
    end else begin
      if (rd_strobe) begin
        spi_rdata  <= read_value;
        spi_rd_ack <= 1'b1;
      end else if (!rd_level) begin
        spi_rd_ack <= 1'b0;
      end
    end
  end

endmodule
