Release 1.1 (functional ECO): the RTL and testbench changes against release 1.0.
make eco1-src applies it with patch -p1 to a copy of rtl/, tb/, model/ and design.json.

diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-26 05:05:33.681616146 +0000
+++ b/rtl/csr.sv	2026-12-26 05:05:44.997432334 +0000
@@ -29,6 +29,7 @@
   input  logic             ev_discard,
   input  logic             ev_abort,
   input  logic             hec_error_toggle,
+  input  logic             overrun_toggle,
 
   output logic [8:0]       h_req,
   output logic             h_we,
@@ -46,7 +47,7 @@
   output logic             irq
 );
 
-  localparam logic [31:0] DEVICE_ID = 32'h584C_5401;
+  localparam logic [31:0] DEVICE_ID = 32'h584C_5402;
 
   localparam logic [5:0] REG_ID          = 6'h00;
   localparam logic [5:0] REG_CTRL        = 6'h01;
@@ -244,6 +245,28 @@
   // An ingress reset returns the toggle to 0, which is no error
   assign hec_event = (hec_synced ^ hec_prev) & ~ing_soft_rst & ~dp_soft_rst;
 
+  // INGRESS OVERRUN TOGGLE
+  logic overrun_synced;
+  logic overrun_prev;
+  logic overrun_event;
+
+  sync_2ff u_overrun_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (overrun_toggle),
+    .q     (overrun_synced)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun_prev <= 1'b0;
+    end else begin
+      overrun_prev <= overrun_synced;
+    end
+  end
+
+  assign overrun_event = (overrun_synced ^ overrun_prev) & ~ing_soft_rst & ~dp_soft_rst;
+
   // COUNTERS
   // Events are registered first, and each counter steps in two halves of 16 bits. The upper half
   // takes its carry from a flag, kept a cycle ahead, that marks the lower half as all ones. No
@@ -284,11 +307,11 @@
   end
 
   // INTERRUPT
-  logic [5:0] irq_status;
-  logic [5:0] irq_enable;
-  logic [5:0] irq_set;
+  logic [6:0] irq_status;
+  logic [6:0] irq_enable;
+  logic [6:0] irq_set;
 
-  assign irq_set = {count_event_q[7], drain_finished, bist_finished, count_event_q[3], count_event_q[2], count_event_q[1]};
+  assign irq_set = {overrun_event, count_event_q[7], drain_finished, bist_finished, count_event_q[3], count_event_q[2], count_event_q[1]};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -297,12 +320,12 @@
       irq        <= 1'b0;
     end else begin
       if (write_irq_status) begin
-        irq_status <= (irq_status & ~spi_wdata[5:0]) | irq_set;
+        irq_status <= (irq_status & ~spi_wdata[6:0]) | irq_set;
       end else begin
         irq_status <= irq_status | irq_set;
       end
       if (write_irq_enable) begin
-        irq_enable <= spi_wdata[5:0];
+        irq_enable <= spi_wdata[6:0];
       end
       irq <= |(irq_status & irq_enable);
     end
@@ -452,8 +475,8 @@
         REG_ID:          read_value = DEVICE_ID;
         REG_CTRL:        read_value = {28'h0, ctrl};
         REG_STATUS:      read_value = {28'h0, tbl_busy, drain_flag, bist_status_busy, dp_ready};
-        REG_IRQ_STATUS:  read_value = {26'h0, irq_status};
-        REG_IRQ_ENABLE:  read_value = {26'h0, irq_enable};
+        REG_IRQ_STATUS:  read_value = {25'h0, irq_status};
+        REG_IRQ_ENABLE:  read_value = {25'h0, irq_enable};
         REG_TBL_ADDR:    read_value = {17'h0, tbl_table, 2'b00, tbl_addr};
         REG_TBL_DATA_LO: read_value = tbl_lo;
         REG_TBL_DATA_HI: read_value = tbl_hi;
diff -ruN a/rtl/ing_port.sv b/rtl/ing_port.sv
--- a/rtl/ing_port.sv	2026-12-26 05:05:33.681778270 +0000
+++ b/rtl/ing_port.sv	2026-12-26 05:06:11.936321652 +0000
@@ -12,20 +12,22 @@
   input  logic                        core_open,
   output logic                        fifo_wr_en,
   output logic [10:0]                 fifo_wr_data,
+  input  logic                        fifo_wr_full,
   input  logic [$clog2(FIFO_DEPTH):0] fifo_wr_count,
-  output logic                        hec_error_toggle
+  output logic                        hec_error_toggle,
+  output logic                        overrun_toggle
 );
 
-  localparam int          COUNT_BITS  = $clog2(FIFO_DEPTH) + 1;
   localparam logic [7:0]  HEC_COSET   = 8'h55;
-  localparam logic [2:0]  SKID_EDGES  = 3'd5;
-  localparam int          QUEUE_SIZE  = 8;
+  localparam int          QUEUE_SIZE  = 12;
 
   // Words that can still arrive after the last edge that left ing_stall low:
   // the byte in the input register, the bytes at that edge and the next, and
-  // the five that the framer may send once it samples the stall high.
-  localparam int          SKID_WORDS = 8;
-  localparam int          STALL_ABOVE = QUEUE_SIZE + FIFO_DEPTH - SKID_WORDS;
+  // the five that the framer may send once it samples the stall high. Two
+  // more words of room are kept beyond them.
+  localparam int          SKID_WORDS  = 8;
+  localparam int          SPARE_WORDS = 2;
+  localparam int          STALL_ABOVE = QUEUE_SIZE + FIFO_DEPTH - SKID_WORDS - SPARE_WORDS;
   localparam int          SUM_BITS    = $clog2(QUEUE_SIZE + FIFO_DEPTH + 1);
 
   // Generator x^8 + x^2 + x + 1, most significant bit first
@@ -43,8 +45,6 @@
   logic       soc_q;
   logic [1:0] tag_q;
   logic       valid_q;
-  logic       late_q;
-  logic [2:0] stall_edges;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -52,14 +52,11 @@
       soc_q   <= 1'b0;
       tag_q   <= '0;
       valid_q <= 1'b0;
-      late_q  <= 1'b0;
     end else begin
       data_q  <= ing_data;
       soc_q   <= ing_soc;
       tag_q   <= ing_tag;
       valid_q <= ing_valid;
-      // A byte taken while the stall has been high for five edges breaks the bus rules
-      late_q  <= ing_stall & (stall_edges == SKID_EDGES);
     end
   end
 
@@ -76,17 +73,22 @@
   logic [1:0] cell_tag;
 
   logic byte_in;
+  logic takes_word;
+  logic queue_full;
+  logic overrun;
   logic start;
   logic header_byte;
   logic hec_byte;
   logic payload_byte;
   logic hec_good;
 
-  assign byte_in      = valid_q & ~late_q;
-  assign start        = byte_in & soc_q;
-  assign header_byte  = byte_in & ~soc_q & (frame == HEADER) & (position < 6'd4);
+  assign byte_in      = valid_q;
+  assign takes_word   = byte_in & (soc_q | ((frame == HEADER) & (position < 6'd4)) | (frame == PAYLOAD));
+  assign overrun      = takes_word & queue_full;
+  assign start        = byte_in & soc_q & ~overrun;
+  assign header_byte  = byte_in & ~soc_q & (frame == HEADER) & (position < 6'd4) & ~overrun;
   assign hec_byte     = byte_in & ~soc_q & (frame == HEADER) & (position == 6'd4);
-  assign payload_byte = byte_in & ~soc_q & (frame == PAYLOAD);
+  assign payload_byte = byte_in & ~soc_q & (frame == PAYLOAD) & ~overrun;
   assign hec_good     = ((crc ^ HEC_COSET) == data_q);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -96,8 +98,13 @@
       crc              <= '0;
       cell_tag         <= '0;
       hec_error_toggle <= 1'b0;
+      overrun_toggle   <= 1'b0;
     end else begin
-      if (start) begin
+      // A byte with no room drops the rest of its cell
+      if (overrun) begin
+        frame          <= WAIT_SOC;
+        overrun_toggle <= ~overrun_toggle;
+      end else if (start) begin
         frame    <= HEADER;
         position <= 6'd1;
         crc      <= crc8(8'h00, data_q);
@@ -124,28 +131,39 @@
 
   // HEADER DELAY QUEUE
   // Header bytes wait here until their HEC is checked. Older entries are
-  // released and leave at one a cycle while the FIFO has room. Behind a full
-  // FIFO the queue also holds the framer's skid, so that no byte is lost
-  // when the core stops reading.
+  // released and leave at one a cycle while the FIFO takes them. Behind a
+  // full FIFO the queue also holds the framer's skid, so that no byte is lost
+  // when the core stops reading. A word leaves only when the FIFO's own full
+  // flag is low, so every released word reaches the FIFO.
   logic [QUEUE_SIZE-1:0][10:0] queue;
-  logic [2:0]       tail;
+  logic [3:0]       tail;
   logic [2:0]       pending;
   logic [3:0]       released;
   logic [3:0]       occupancy;
-  logic             fifo_full;
   logic             push;
   logic             drop;
-  logic [2:0]       push_index;
-  logic [2:0]       head;
+  logic [3:0]       push_index;
+  logic [3:0]       head;
   logic [3:0]       released_next;
 
+  // Queue indices count modulo QUEUE_SIZE
+  function automatic logic [3:0] index_add(input logic [3:0] index, input logic [3:0] count);
+    logic [4:0] sum;
+    sum = {1'b0, index} + {1'b0, count};
+    return (sum >= 5'(QUEUE_SIZE)) ? 4'(sum - 5'(QUEUE_SIZE)) : sum[3:0];
+  endfunction
+
+  function automatic logic [3:0] index_sub(input logic [3:0] index, input logic [3:0] count);
+    return (index >= count) ? index - count : index + 4'(QUEUE_SIZE) - count;
+  endfunction
+
   assign occupancy    = {1'b0, pending} + released;
-  assign fifo_full    = (fifo_wr_count == COUNT_BITS'(FIFO_DEPTH));
+  assign queue_full   = (occupancy == 4'(QUEUE_SIZE)) & ~fifo_wr_en;
   assign push         = start | header_byte | payload_byte;
-  assign drop         = start | (hec_byte & ~hec_good);
-  assign push_index   = tail - (drop ? pending : 3'd0);
-  assign head         = tail - occupancy[2:0];
-  assign fifo_wr_en   = (released != 4'd0) & ~fifo_full;
+  assign drop         = start | (hec_byte & ~hec_good) | overrun;
+  assign push_index   = drop ? index_sub(tail, {1'b0, pending}) : tail;
+  assign head         = index_sub(tail, occupancy);
+  assign fifo_wr_en   = (released != 4'd0) & ~fifo_wr_full;
   assign fifo_wr_data = queue[head];
 
   always_comb begin
@@ -171,7 +189,7 @@
       released <= released_next;
       if (push) begin
         queue[push_index] <= {start, start ? tag_q : cell_tag, data_q};
-        tail              <= push_index + 1'b1;
+        tail              <= index_add(push_index, 4'd1);
       end else if (drop) begin
         tail <= push_index;
       end
@@ -179,7 +197,7 @@
         pending <= 3'd1;
       end else if (header_byte) begin
         pending <= pending + 1'b1;
-      end else if (hec_byte) begin
+      end else if (hec_byte || overrun) begin
         pending <= '0;
       end
     end
@@ -200,15 +218,9 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ing_stall   <= 1'b1;
-      stall_edges <= '0;
+      ing_stall <= 1'b1;
     end else begin
       ing_stall <= ~open_synced | room_low;
-      if (!ing_stall) begin
-        stall_edges <= '0;
-      end else if (stall_edges != SKID_EDGES) begin
-        stall_edges <= stall_edges + 1'b1;
-      end
     end
   end
 
diff -ruN a/rtl/xlt_core.sv b/rtl/xlt_core.sv
--- a/rtl/xlt_core.sv	2026-12-26 05:05:33.682794269 +0000
+++ b/rtl/xlt_core.sv	2026-12-26 05:05:42.595235163 +0000
@@ -156,8 +156,9 @@
   logic                  ing_wr_en;
   logic [10:0]           ing_wr_data;
   logic [COUNT_BITS-1:0] ing_wr_count;
-  logic                  unused_ing_wr_full;
+  logic                  ing_wr_full;
   logic                  hec_error_toggle;
+  logic                  overrun_toggle;
   logic                  ing_rd_en;
   logic [10:0]           ing_rd_data;
   logic                  ing_rd_empty;
@@ -175,8 +176,10 @@
     .core_open        (core_open),
     .fifo_wr_en       (ing_wr_en),
     .fifo_wr_data     (ing_wr_data),
+    .fifo_wr_full     (ing_wr_full),
     .fifo_wr_count    (ing_wr_count),
-    .hec_error_toggle (hec_error_toggle)
+    .hec_error_toggle (hec_error_toggle),
+    .overrun_toggle   (overrun_toggle)
   );
 
   // The cell writer's pop decision fans out across the datapath, so it starts from a head register
@@ -189,7 +192,7 @@
     .wr_rst_n (ing_rst_n),
     .wr_en    (ing_wr_en),
     .wr_data  (ing_wr_data),
-    .wr_full  (unused_ing_wr_full),
+    .wr_full  (ing_wr_full),
     .wr_count (ing_wr_count),
     .rd_clk   (core_clk),
     .rd_rst_n (ing_fifo_rd_rst_n),
@@ -741,6 +744,7 @@
     .ev_discard       (ev_discard_a | ev_discard_b),
     .ev_abort         (ev_abort),
     .hec_error_toggle (hec_error_toggle),
+    .overrun_toggle   (overrun_toggle),
     .h_req            (h_req),
     .h_we             (h_we),
     .h_addr           (h_addr),
diff -ruN a/tb/xlt_tables.sv b/tb/xlt_tables.sv
--- a/tb/xlt_tables.sv	2026-12-26 05:05:33.682973360 +0000
+++ b/tb/xlt_tables.sv	2026-12-26 05:52:09.873903545 +0000
@@ -274,7 +274,8 @@
     int length;                   // bytes of the cell sent; fewer than 53 is cut short by the next soc
     int extra;                    // bytes after the 53rd, to be ignored
     bit no_soc;                   // bytes with no soc, to be ignored
-    bit optional;                 // a reset may have taken it
+    bit optional;                 // a reset or an overrun may have taken it
+    bit ignores_stall;            // sent at every edge, whatever ing_stall says
     bit expect_miss;
     bit expect_hec;
     real done_ns;
@@ -292,6 +293,7 @@
       extra = 0;
       no_soc = 0;
       optional = 0;
+      ignores_stall = 0;
       expect_miss = 0;
       expect_hec = 0;
       done_ns = 0.0;
diff -ruN a/tb/xlt_tb.sv b/tb/xlt_tb.sv
--- a/tb/xlt_tb.sv	2026-12-26 05:05:33.683042882 +0000
+++ b/tb/xlt_tb.sv	2026-12-26 05:52:09.873308477 +0000
@@ -22,7 +22,7 @@
   localparam int R_FREE_SLOTS = 8'h18;
   localparam int R_FREE_DESC = 8'h19;
 
-  localparam logic [31:0] CHIP_ID = 32'h584C_5401;
+  localparam logic [31:0] CHIP_ID = 32'h584C_5402;
   localparam logic [31:0] DP_RUN = 32'h1;
   localparam logic [31:0] ING_RST = 32'h2;
   localparam logic [31:0] EGA_RST = 32'h4;
@@ -38,6 +38,9 @@
   localparam int IRQ_BIST = 3;
   localparam int IRQ_DRAIN = 4;
   localparam int IRQ_ABORT = 5;
+  localparam int IRQ_OVERRUN = 6;
+  localparam int IRQ_COUNT = 7;
+  localparam logic [31:0] IRQ_BITS = 32'h7F;
 
   string counter_names [COUNTERS] = '{"CNT_CELLS", "CNT_HEC", "CNT_MISS", "CNT_WALK", "CNT_COPY_A",
                                       "CNT_COPY_B", "CNT_DISCARD", "CNT_ABORT"};
@@ -53,6 +56,7 @@
   longint core_cycles = 0;
   bit clocks_follow_core = 0;   // test mode: the bench's ingress and egress edges are core_clk's
   real ing_shift_ns = 0.0;      // added once to a low phase of ing_clk, to move its phase
+  real core_hold_ns = 0.0;      // added once to a low phase of core_clk, which skips its edges
 
   // Half periods are whole picoseconds, so that a period of 1.5 core periods stays exact
   function automatic real ing_high_ns();
@@ -70,6 +74,10 @@
           #(core_period / 2.0);
           core_clk = 0;
           #(core_period / 2.0);
+          if (core_hold_ns > 0.0) begin
+            #(core_hold_ns);
+            core_hold_ns = 0.0;
+          end
         end
       end
       begin
@@ -334,8 +342,8 @@
   int tx_position = 0;
   int stall_run = 0;             // edges in a row at which ing_stall was sampled high
   int allowance = 0;             // further bytes a polite framer sends after a stall
-  int reaction_limit = 4;
-  bit framer_aggressive = 0;     // keep offering bytes while stalled; the chip must ignore them
+  int reaction_limit = 4;        // n of the last edge en at which the framer sends after a stall
+  bit framer_aggressive = 0;     // send at every edge up to the reaction limit
   int gap_percent = 0;
   bit idle_noise = 0;            // random data, tag and soc while ing_valid is low
   bit framer_hold = 0;
@@ -344,11 +352,13 @@
   bit [1:0] egress_window = 2'b00;
   bit [1:0] window_ends_at_reopen = 2'b00;
   int unsigned cells_done = 0;
-  int unsigned bytes_ignored = 0;
+  int unsigned stalled_bytes = 0;      // bytes sent at edges that sampled ing_stall high
+  int furthest_skid_edge = -1;         // highest n of an edge en after a stall that carried a byte
   real last_ingress_ns = 0.0;
   int unsigned cells_started = 0;
   int unsigned cells_started_seen = 0;
   int unsigned stall_edges_seen = 0;   // edges at which the framer sampled ing_stall high
+  int overrun_cells_lost = 0;
 
   function automatic bit framer_idle();
     return !tx_busy && tx_queue.size() == 0;
@@ -431,7 +441,6 @@
   function automatic void framer_step();
     bit stall_next;
     bit offer;
-    bit taken;
     bit finished;
     bit [7:0] value;
 
@@ -442,11 +451,12 @@
       tx_position = 0;
     end
     offer = tx_busy && !framer_hold;
-    if (offer && !framer_aggressive && stall_run > allowance)
-      offer = 0;
+    if (offer) begin
+      if (stall_next && !tx_current.ignores_stall && stall_run > (framer_aggressive ? reaction_limit : allowance))
+        offer = 0;
+    end
     if (offer && gap_percent > 0 && $urandom_range(99, 0) < gap_percent)
       offer = 0;
-    taken = offer && (!stall_next || stall_run + 1 <= 5);
 
     if (offer) begin
       value = tx_position < tx_current.length ? tx_current.bytes[tx_position] : 8'($urandom());
@@ -461,9 +471,14 @@
       ing_valid <= 0;
     end
 
-    if (offer && !taken)
-      bytes_ignored++;
-    if (taken) begin
+    // Every byte sent counts as taken. A byte that finds no room is an overrun, which only a
+    // cell that ignores the stall can cause, and such a cell is optional.
+    if (offer && stall_next) begin
+      stalled_bytes++;
+      if (stall_run > furthest_skid_edge)
+        furthest_skid_edge = stall_run;
+    end
+    if (offer) begin
       last_ingress_ns = now();
       if (reopen_armed && !stall_next) begin
         reopen_armed = 0;
@@ -477,7 +492,7 @@
       end
       if (tx_position == 3)
         tx_current.header_ns = now() + ing_period / 2.0;
-      if (ingress_window)
+      if (ingress_window || tx_current.ignores_stall)
         tx_current.optional = 1;
       tx_position++;
       finished = tx_position == tx_current.length + tx_current.extra;
@@ -1062,6 +1077,7 @@
     task restart(string name);
       note($sformatf("step %s", name));
       framer_aggressive = 0;
+      reaction_limit = 4;
       gap_percent = 0;
       idle_noise = 0;
       framer_hold = 0;
@@ -1224,8 +1240,8 @@
       // Reset values
       expect_reg(R_CTRL, 32'hF, 0, "reset value of CTRL");
       expect_reg(R_STATUS, 32'hF, 0, "reset value of STATUS");
-      expect_reg(R_IRQ_STATUS, 32'h3F, 0, "reset value of IRQ_STATUS");
-      expect_reg(R_IRQ_ENABLE, 32'h3F, 0, "reset value of IRQ_ENABLE");
+      expect_reg(R_IRQ_STATUS, IRQ_BITS, 0, "reset value of IRQ_STATUS");
+      expect_reg(R_IRQ_ENABLE, IRQ_BITS, 0, "reset value of IRQ_ENABLE");
       expect_reg(R_TBL_ADDR, 32'h73FF, 0, "reset value of TBL_ADDR");
       expect_reg(R_TBL_DATA_LO, 32'hFFFF_FFFF, 0, "reset value of TBL_DATA_LO");
       expect_reg(R_TBL_DATA_HI, 32'hFFFF_FFFF, 0, "reset value of TBL_DATA_HI");
@@ -1251,7 +1267,7 @@
       for (int i = 0; i < 4; i++) begin
         pattern = $urandom();
         reg_write(R_IRQ_ENABLE, pattern);
-        expect_reg(R_IRQ_ENABLE, 32'h3F, pattern, "IRQ_ENABLE after a write");
+        expect_reg(R_IRQ_ENABLE, IRQ_BITS, pattern, "IRQ_ENABLE after a write");
         // TBL_DATA_LO below stores a word, so the address names a lookup table
         pattern = (pattern & 32'h7FFF_83FF) | ((i % 5) << 12);
         reg_write(R_TBL_ADDR, pattern);
@@ -1270,8 +1286,8 @@
       expect_reg(R_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after a write");
       reg_write(R_STATUS, 32'hF);
       expect_reg(R_STATUS, 32'hF, 0, "STATUS after a write");
-      reg_write(R_IRQ_STATUS, 32'h3F);
-      expect_reg(R_IRQ_STATUS, 32'h3F, 0, "IRQ_STATUS after writing ones");
+      reg_write(R_IRQ_STATUS, IRQ_BITS);
+      expect_reg(R_IRQ_STATUS, IRQ_BITS, 0, "IRQ_STATUS after writing ones");
       reg_write(R_TBL_STATUS, 32'h3);
       expect_reg(R_TBL_STATUS, 32'h3, 0, "TBL_STATUS after a write");
       reg_write(R_BIST_STATUS, 32'h01FF_0007);
@@ -1608,20 +1624,21 @@
       wait_quiet("mix");
       check_counters("mix");
       check_free(SLOTS, DESCRIPTORS, "mix, drained");
-      expect_reg(R_IRQ_STATUS, 32'h3F, (1 << IRQ_HEC) | (1 << IRQ_MISS) | (1 << IRQ_ABORT), "IRQ_STATUS after the mix");
+      expect_reg(R_IRQ_STATUS, IRQ_BITS, (1 << IRQ_HEC) | (1 << IRQ_MISS) | (1 << IRQ_ABORT),
+                 "IRQ_STATUS after the mix");
       if (irq !== 1'b0)
         fail("irq is high with no interrupt enabled");
-      for (int bit_number = 0; bit_number < 6; bit_number++) begin
+      for (int bit_number = 0; bit_number < IRQ_COUNT; bit_number++) begin
         reg_write(R_IRQ_ENABLE, 1 << bit_number);
         #(200.0);
         if (irq !== (bit_number == IRQ_HEC || bit_number == IRQ_MISS || bit_number == IRQ_ABORT))
           fail($sformatf("irq is %b with only IRQ_ENABLE bit %0d set", irq, bit_number));
       end
-      reg_write(R_IRQ_ENABLE, 32'h3F);
+      reg_write(R_IRQ_ENABLE, IRQ_BITS);
       reg_write(R_IRQ_STATUS, 1 << IRQ_HEC);
-      expect_reg(R_IRQ_STATUS, 32'h3F, (1 << IRQ_MISS) | (1 << IRQ_ABORT), "IRQ_STATUS after clearing the HEC bit");
+      expect_reg(R_IRQ_STATUS, IRQ_BITS, (1 << IRQ_MISS) | (1 << IRQ_ABORT), "IRQ_STATUS after clearing the HEC bit");
       reg_write(R_IRQ_STATUS, (1 << IRQ_MISS) | (1 << IRQ_ABORT));
-      expect_reg(R_IRQ_STATUS, 32'h3F, 0, "IRQ_STATUS after clearing every bit");
+      expect_reg(R_IRQ_STATUS, IRQ_BITS, 0, "IRQ_STATUS after clearing every bit");
       #(200.0);
       if (irq !== 1'b0)
         fail("irq stays high after IRQ_STATUS was cleared");
@@ -1688,7 +1705,7 @@
       wait_quiet("walk limit", 900000.0);
       check_counters("walk limit");
       expect_reg(R_IRQ_STATUS, 1 << IRQ_WALK, 1 << IRQ_WALK, "IRQ_STATUS walk error");
-      reg_write(R_IRQ_STATUS, 32'h3F);
+      reg_write(R_IRQ_STATUS, IRQ_BITS);
 
       // A long stall fills the cell buffer, and ingress stalls
       stall_port(0, 1);
@@ -1857,7 +1874,7 @@
       wait_quiet("drain on egress B");
       check_counters("drain on egress B");
       check_drain_sent(1, old_ids, drain_done_ns);
-      reg_write(R_IRQ_STATUS, 32'h3F);
+      reg_write(R_IRQ_STATUS, IRQ_BITS);
 
       // A drain written just after the previous one ended, while a list with no last flag is
       // still being walked, waits for every copy of that list
@@ -1886,7 +1903,7 @@
         fail($sformatf("DRAIN_DONE with %0d copies of older cells still to be sent", copies_due_up_to(last_id)));
       wait_quiet("two drains");
       check_counters("two drains");
-      reg_write(R_IRQ_STATUS, 32'h3F);
+      reg_write(R_IRQ_STATUS, IRQ_BITS);
 
       // A drain with nothing in flight, and DRAIN_DONE cleared by a datapath reset
       reg_write(R_DRAIN, 1);
@@ -1894,7 +1911,7 @@
       reg_write(R_CTRL, 0);
       expect_reg(R_STATUS, 32'h4, 32'h0, "STATUS.DRAIN_DONE after a datapath reset");
       start_datapath("drain, restart");
-      reg_write(R_IRQ_STATUS, 32'h3F);
+      reg_write(R_IRQ_STATUS, IRQ_BITS);
 
       // A leaf rewritten under a stall changes the copies that have not started
       stall_port(0, 1);
@@ -1967,7 +1984,7 @@
                        BIST_RUN_CYCLES));
       expect_reg(R_BIST_STATUS, 32'h01FF_0007, 32'h6, "BIST_STATUS after a clean run");
       expect_reg(R_STATUS, 32'h2, 32'h0, "STATUS.BIST_BUSY after the run");
-      expect_reg(R_IRQ_STATUS, 32'h3F, 1 << IRQ_BIST, "IRQ_STATUS after BIST");
+      expect_reg(R_IRQ_STATUS, IRQ_BITS, 1 << IRQ_BIST, "IRQ_STATUS after BIST");
       reg_write(R_IRQ_STATUS, 1 << IRQ_BIST);
 
       // Tables loaded, traffic, then BIST in mid-traffic
@@ -2007,7 +2024,7 @@
       expect_reg(R_CTRL, 32'h1, 32'h0, "CTRL.DP_RUN after BIST");
       check_free(0, 0, "datapath held after BIST");
       check_held(1, 2'b11, "after BIST");
-      reg_write(R_IRQ_STATUS, 32'h3F);
+      reg_write(R_IRQ_STATUS, IRQ_BITS);
 
       // Tables reloaded, traffic resumed
       model.forget_tables();
@@ -2401,7 +2418,8 @@
       wait_ns(120000.0);
       if (ing_stall !== 1'b1)
         fail("ing_stall is low with both ports stalled and the buffer full");
-      note($sformatf("%0d bytes offered while ing_stall was high were ignored", bytes_ignored));
+      note($sformatf("%0d bytes sent at edges with ing_stall high, the last at e%0d", stalled_bytes,
+                     furthest_skid_edge));
       stall_port(0, 0);
       stall_port(1, 0);
       wait_quiet("long stall");
@@ -2803,14 +2821,54 @@
         @(posedge ing_clk);
     endtask
 
-    // Back-to-back cells at line rate bring the ingress FIFO to its stall threshold, and a long
-    // leaf list then holds the next header, so ingress stalls through the walk while the framer
-    // sends at every edge it may.
+    // Long leaf lists between line-rate cells, so that each walk holds the next header and
+    // ingress stalls while the framer sends at every edge up to the reaction limit
+    task walk_stalls(table_builder tables, connection long_list, string what);
+      stall_edges_seen = 0;
+      furthest_skid_edge = -1;
+      for (int i = 0; i < 8; i++)
+        send_to(tables, tables.connections[i % 4]);
+      for (int i = 0; i < 3; i++) begin
+        send_to(tables, long_list);
+        send_to(tables, tables.connections[i]);
+        send_to(tables, tables.connections[3 - i]);
+      end
+      while (!framer_idle())
+        @(posedge ing_clk);
+      if (stall_edges_seen == 0)
+        fail($sformatf("%s: the walks never stalled ingress", what));
+      if (furthest_skid_edge != reaction_limit)
+        fail($sformatf("%s: the last byte after a stall went at e%0d, not at e%0d", what, furthest_skid_edge,
+                       reaction_limit));
+      note($sformatf("%s: ing_stall high at %0d edges, bytes sent up to e%0d", what, stall_edges_seen,
+                     furthest_skid_edge));
+    endtask
+
+    // Sixteen line-rate cells, with core_clk held once in the payload of the ninth for the given
+    // number of ingress periods. An even number 2n is exactly 3n core periods, so the phase is the
+    // same afterwards.
+    task line_rate_hold(table_builder tables, int periods);
+      int unsigned first;
+      stall_edges_seen = 0;
+      furthest_skid_edge = -1;
+      first = cells_started;
+      for (int i = 0; i < 16; i++)
+        send_to(tables, tables.connections[i % 4]);
+      while (cells_started < first + 8)
+        @(posedge ing_clk);
+      repeat (24)
+        @(posedge ing_clk);
+      core_hold_ns = $floor(periods * ing_period * 1000.0 + 0.5) / 1000.0;
+      while (!framer_idle())
+        @(posedge ing_clk);
+    endtask
+
     task stall_limit_step(table_builder tables, connection long_list, real fraction);
       string what;
       what = $sformatf("ingress edges %0.4f core periods after core edges", fraction);
       align_ingress(fraction);
 
+      // Line rate
       stall_edges_seen = 0;
       for (int i = 0; i < 16; i++)
         send_to(tables, tables.connections[i % 4]);
@@ -2820,23 +2878,39 @@
         fail($sformatf("%s: ing_stall high at %0d edges of line-rate traffic with one copy per port", what,
                        stall_edges_seen));
 
-      stall_edges_seen = 0;
-      for (int i = 0; i < 8; i++)
-        send_to(tables, tables.connections[i % 4]);
-      for (int i = 0; i < 3; i++) begin
-        send_to(tables, long_list);
-        send_to(tables, tables.connections[i]);
-        send_to(tables, tables.connections[3 - i]);
-      end
-      while (!framer_idle())
-        @(posedge ing_clk);
+      // Line-rate margin. At line rate the queue and wr_count hold at most 8 words, and ing_stall
+      // rises only above 10. Holding core_clk for 2 ingress periods (3 core periods) delays every
+      // read credit by exactly that time, so wr_count holds 2 more words. The sum reaches at most
+      // 10, so the stall must stay low.
+      line_rate_hold(tables, 2);
+      if (stall_edges_seen != 0)
+        fail($sformatf("%s: ing_stall high at %0d edges of line-rate traffic with core_clk held 2 ingress periods",
+                       what, stall_edges_seen));
+
+      // Skid with the core stopped. Holding core_clk for 40 ingress periods returns no read credit,
+      // so the storage fills, ing_stall rises on the count alone and only the 2 spare words are left
+      // for the bytes that the framer sends at e5 and e6.
+      reaction_limit = 6;
+      line_rate_hold(tables, 40);
+      reaction_limit = 4;
       if (stall_edges_seen == 0)
-        fail($sformatf("%s: the walks never stalled ingress", what));
-      note($sformatf("%s: ing_stall high at %0d edges, %0d bytes ignored so far", what, stall_edges_seen,
-                     bytes_ignored));
-      wait_quiet(what);
+        fail($sformatf("%s: core_clk held 40 ingress periods never stalled ingress", what));
+      if (furthest_skid_edge != 6)
+        fail($sformatf("%s: core_clk held, the last byte after a stall went at e%0d, not at e6", what,
+                       furthest_skid_edge));
+      note($sformatf("%s, core_clk held: ing_stall high at %0d edges, bytes sent up to e%0d", what,
+                     stall_edges_seen, furthest_skid_edge));
+
+      // Walks stall ingress, with the framer sending up to e4 and then 2 bytes beyond, up to e6
+      walk_stalls(tables, long_list, {what, ", bytes up to e4"});
+      reaction_limit = 6;
+      walk_stalls(tables, long_list, {what, ", bytes up to e6"});
+      reaction_limit = 4;
+
+      wait_quiet(what, 200000.0);
       check_counters(what);
       check_free(SLOTS, DESCRIPTORS, what);
+      expect_reg(R_IRQ_STATUS, IRQ_BITS, 0, {what, ": IRQ_STATUS"});
     endtask
 
     task run_stall_limit();
@@ -2869,6 +2943,145 @@
       ing_period = 12.86;
     endtask
 
+    // SLOW CORE CLOCK
+
+    // Cells sent back to back with no regard for ing_stall, then one cell within the bus rules,
+    // which also aborts a cell that an overrun cut short. A lead cell within the rules may go
+    // first, whose long walk holds the next header. The interface lets an overrun lose cells
+    // but never silently, so the stretch passes when:
+    // - every copy that leaves is the model's copy, in queue order,
+    // - each cell leaves with all of its copies or with none,
+    // - IRQ_STATUS bit 6 reads 1 exactly when a cell of the stretch left no copy, because an overrun
+    //   always drops the rest of the cell it hits,
+    // - CNT_CELLS less CNT_ABORT grows by the cells delivered, and CNT_ABORT by no more than the cells
+    //   lost, since a lost cell either never entered the core or was aborted in it,
+    // - IRQ_STATUS bit 5 reads 1 exactly when CNT_ABORT grew, irq follows bit 6 alone, and writing
+    //   the bits back clears them.
+    task overrun_stretch(table_builder tables, int count, bit with_lead, connection lead);
+      string what;
+      logic [31:0] cells_before;
+      logic [31:0] aborts_before;
+      logic [31:0] cells_after;
+      logic [31:0] aborts_after;
+      logic [31:0] status;
+      int unsigned first_id;
+      int delivered;
+      int lost;
+      int kept;
+      bit seen [2];
+
+      what = $sformatf("slow core, %0d cells ignoring ing_stall", count);
+      if (with_lead)
+        what = {what, " behind a walk"};
+      reg_read(R_COUNTERS + CNT_CELLS, cells_before);
+      reg_read(R_COUNTERS + CNT_ABORT, aborts_before);
+      if (with_lead)
+        send_to(tables, lead);
+      first_id = next_id;
+      for (int i = 0; i < count; i++) begin
+        send_to(tables, tables.connections[i % 8]);
+        tx_queue[$].ignores_stall = 1;
+      end
+      send_to(tables, tables.connections[count % 8]);
+      wait_quiet(what, 400000.0);
+      check_counters(what);
+
+      delivered = 0;
+      lost = 0;
+      for (int unsigned id = first_id; id < first_id + count; id++) begin
+        seen[0] = copy_soc_ns[0].exists(id);
+        seen[1] = copy_soc_ns[1].exists(id);
+        if (seen[0] && seen[1])
+          delivered++;
+        else if (!seen[0] && !seen[1])
+          lost++;
+        else
+          fail($sformatf("%s: cell %0d left on egress %s only", what, id, seen[0] ? "A" : "B"));
+      end
+      overrun_cells_lost += lost;
+      kept = delivered + 1 + with_lead;
+
+      reg_read(R_COUNTERS + CNT_CELLS, cells_after);
+      reg_read(R_COUNTERS + CNT_ABORT, aborts_after);
+      if ((cells_after - cells_before) - (aborts_after - aborts_before) != kept)
+        fail($sformatf("%s: CNT_CELLS grew by %0d and CNT_ABORT by %0d with %0d of %0d cells delivered", what,
+                       cells_after - cells_before, aborts_after - aborts_before, kept, count + 1 + with_lead));
+      if (aborts_after - aborts_before > lost)
+        fail($sformatf("%s: CNT_ABORT grew by %0d with %0d cells lost", what, aborts_after - aborts_before, lost));
+
+      reg_read(R_IRQ_STATUS, status);
+      note($sformatf("%s: %0d delivered, %0d lost, %0d aborted, IRQ_STATUS 0x%02x", what, delivered, lost,
+                     aborts_after - aborts_before, status));
+      if (status[IRQ_OVERRUN] !== (lost > 0))
+        fail($sformatf("%s: IRQ_STATUS bit 6 is %b with %0d cells lost", what, status[IRQ_OVERRUN], lost));
+      if (status[IRQ_ABORT] !== (aborts_after != aborts_before))
+        fail($sformatf("%s: IRQ_STATUS bit 5 is %b with CNT_ABORT grown by %0d", what, status[IRQ_ABORT],
+                       aborts_after - aborts_before));
+      if ((status & IRQ_BITS & ~((1 << IRQ_OVERRUN) | (1 << IRQ_ABORT))) != 0)
+        fail($sformatf("%s: IRQ_STATUS 0x%02x has other bits set", what, status));
+      if (irq !== status[IRQ_OVERRUN])
+        fail($sformatf("%s: irq is %b with IRQ_STATUS bit 6 %b and only its enable set", what, irq,
+                       status[IRQ_OVERRUN]));
+      reg_write(R_IRQ_STATUS, status);
+      expect_reg(R_IRQ_STATUS, IRQ_BITS, 0, {what, ": IRQ_STATUS after writing its bits back"});
+      if (irq !== 1'b0)
+        fail($sformatf("%s: irq stays high after IRQ_STATUS was cleared", what));
+    endtask
+
+    // core_clk at 1.2 ingress periods, slower than the interface allows. A framer within the bus
+    // rules loses nothing, and one that ignores ing_stall loses whole cells with a flag.
+    task run_slow_core();
+      table_builder tables;
+      connection item;
+      connection long_list;
+
+      watchdog_ns = now() + 2.0e6;
+      tables = new();
+      for (int i = 0; i < 8; i++) begin
+        item = new(2'(i), 12'(16 + i), 16'(100 + i), 0, 0);
+        item.add_target(3'(i % 4), 12'(200 + i), 16'(1000 + i));
+        item.add_target(3'(4 + (i + 1) % 4), 12'(300 + i), 16'(2000 + i));
+        tables.add(item);
+      end
+      long_list = new(0, 12'd60, 16'd600, 0, 0);
+      for (int i = 0; i < 120; i++)
+        long_list.add_target(3'(i % 8), 12'(700 + i), 16'(7000 + i));
+      tables.add(long_list);
+      tables.build();
+      load_tables(tables);
+      core_period = 1.2 * ing_period;
+      start_datapath("slow core");
+      framer_aggressive = 1;
+      reg_write(R_IRQ_ENABLE, 1 << IRQ_OVERRUN);
+
+      // Within the bus rules
+      stalled_bytes = 0;
+      furthest_skid_edge = -1;
+      for (int i = 0; i < 40; i++)
+        send_to(tables, tables.connections[i % 8]);
+      wait_quiet("slow core, framer within the rules", 400000.0);
+      note($sformatf("slow core: %0d bytes sent at edges with ing_stall high, the last at e%0d", stalled_bytes,
+                     furthest_skid_edge));
+      if (furthest_skid_edge != reaction_limit)
+        fail($sformatf("slow core: the last byte after a stall went at e%0d, not at e%0d", furthest_skid_edge,
+                       reaction_limit));
+      check_counters("slow core, framer within the rules");
+      expect_reg(R_IRQ_STATUS, IRQ_BITS, 0, "slow core, framer within the rules: IRQ_STATUS");
+      if (irq !== 1'b0)
+        fail("slow core, framer within the rules: irq is high");
+
+      // Outside the bus rules
+      overrun_cells_lost = 0;
+      overrun_stretch(tables, 2, 0, long_list);
+      overrun_stretch(tables, 6, 0, long_list);
+      overrun_stretch(tables, 12, 0, long_list);
+      overrun_stretch(tables, 6, 1, long_list);
+      if (overrun_cells_lost == 0)
+        fail("slow core: no cell that ignored ing_stall was lost, so no overrun was tested");
+      check_free(SLOTS, DESCRIPTORS, "slow core, drained");
+      core_period = nominal_period;
+    endtask
+
   endclass
 
   bench_steps steps = new();
@@ -2888,6 +3101,7 @@
       "sweep": steps.run_sweep();
       "stall": steps.run_stall();
       "stall_limit": steps.run_stall_limit();
+      "slow_core": steps.run_slow_core();
       "tables": steps.run_tables();
       "slots": steps.run_slots();
       "test_mode": steps.run_test_mode();
--- a/design.json	2026-12-26 05:05:33.683277159 +0000
+++ b/design.json	2026-12-26 05:52:09.877888478 +0000
@@ -70,9 +70,9 @@
       "+test=resets",
       "+test=sweep +verilator+rand+reset+2",
       "+test=stall,stall_limit",
-      "+test=tables",
-      "+test=slots",
-      "+test=test_mode"
+      "+test=tables,slots",
+      "+test=test_mode",
+      "+test=slow_core"
     ]
   },
   "spec": "doc/interface.rst",
