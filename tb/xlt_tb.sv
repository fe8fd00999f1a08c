`timescale 1ns/1ps
// Self-checking testbench of xlt_chip at its pins.
module xlt_tb;
  import xlt_model::*;
  import xlt_tables::*;

  // REGISTERS
  localparam int R_ID = 8'h00;
  localparam int R_CTRL = 8'h01;
  localparam int R_STATUS = 8'h02;
  localparam int R_IRQ_STATUS = 8'h03;
  localparam int R_IRQ_ENABLE = 8'h04;
  localparam int R_TBL_ADDR = 8'h05;
  localparam int R_TBL_DATA_LO = 8'h06;
  localparam int R_TBL_DATA_HI = 8'h07;
  localparam int R_TBL_STATUS = 8'h08;
  localparam int R_BIST_CTRL = 8'h09;
  localparam int R_BIST_STATUS = 8'h0A;
  localparam int R_DRAIN = 8'h0B;
  localparam int R_SCRATCH = 8'h0C;
  localparam int R_COUNTERS = 8'h10;
  localparam int R_FREE_SLOTS = 8'h18;
  localparam int R_FREE_DESC = 8'h19;

  localparam logic [31:0] CHIP_ID = 32'h584C_5401;
  localparam logic [31:0] DP_RUN = 32'h1;
  localparam logic [31:0] ING_RST = 32'h2;
  localparam logic [31:0] EGA_RST = 32'h4;
  localparam logic [31:0] EGB_RST = 32'h8;
  localparam int SLOTS = 146;
  localparam int DESCRIPTORS = 504;
  localparam int BIST_CYCLES = 46080;
  localparam int BIST_RUN_CYCLES = 46136;   // from the start taking effect to irq

  localparam int IRQ_HEC = 0;
  localparam int IRQ_MISS = 1;
  localparam int IRQ_WALK = 2;
  localparam int IRQ_BIST = 3;
  localparam int IRQ_DRAIN = 4;
  localparam int IRQ_ABORT = 5;

  string counter_names [COUNTERS] = '{"CNT_CELLS", "CNT_HEC", "CNT_MISS", "CNT_WALK", "CNT_COPY_A",
                                      "CNT_COPY_B", "CNT_DISCARD", "CNT_ABORT"};

  // CLOCKS
  real core_period = 8.573;
  real ing_period = 12.86;
  real egr_period = 12.86;
  real nominal_period = 8.573;
  logic core_clk = 0;
  logic ing_clk = 0;
  logic egr_clk = 0;
  longint core_cycles = 0;
  bit clocks_follow_core = 0;   // test mode: the bench's ingress and egress edges are core_clk's
  real ing_shift_ns = 0.0;      // added once to a low phase of ing_clk, to move its phase

  // Half periods are whole picoseconds, so that a period of 1.5 core periods stays exact
  function automatic real ing_high_ns();
    return $floor(ing_period * 500.0) / 1000.0;
  endfunction

  initial begin : clocks
    void'($value$plusargs("period_ns=%f", core_period));
    nominal_period = core_period;
    fork
      begin
        #0.7;
        forever begin
          core_clk = 1;
          #(core_period / 2.0);
          core_clk = 0;
          #(core_period / 2.0);
        end
      end
      begin
        #1.9;
        forever begin
          if (clocks_follow_core) begin
            @(core_clk);
            ing_clk = core_clk;
          end else begin
            ing_clk = 1;
            #(ing_high_ns());
            ing_clk = 0;
            #(ing_period - ing_high_ns() + ing_shift_ns);
            ing_shift_ns = 0.0;
          end
        end
      end
      begin
        #4.3;
        forever begin
          if (clocks_follow_core) begin
            @(core_clk);
            egr_clk = core_clk;
          end else begin
            egr_clk = 1;
            #(egr_period / 2.0);
            egr_clk = 0;
            #(egr_period / 2.0);
          end
        end
      end
    join
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // PINS
  logic [7:0] ing_data = 0;
  logic ing_soc = 0;
  logic [1:0] ing_tag = 0;
  logic ing_valid = 0;
  wire ing_stall;
  wire ega_clk;
  wire [7:0] ega_data;
  wire ega_soc;
  wire [1:0] ega_tag;
  wire ega_valid;
  wire egb_clk;
  wire [7:0] egb_data;
  wire egb_soc;
  wire [1:0] egb_tag;
  wire egb_valid;
  logic [1:0] egress_stall = 2'b00;
  logic spi_sclk = 0;
  logic spi_cs_n = 0;
  logic spi_mosi = 0;
  wire spi_miso;
  logic rst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  wire irq;

  // Pins set from the bench steps are copied by a module process. Verilator 5.046 does not
  // re-evaluate the design's logic after a class method writes a module variable.
  logic [1:0] stall_request = 2'b00;
  logic sclk_request = 0;
  logic cs_n_request = 0;
  logic mosi_request = 0;
  logic rst_n_request = 1;
  logic test_mode_request = 0;
  event pins_requested;

  always @(pins_requested) begin
    egress_stall = stall_request;
    spi_sclk = sclk_request;
    spi_cs_n = cs_n_request;
    spi_mosi = mosi_request;
    rst_n = rst_n_request;
    test_mode = test_mode_request;
  end

  function automatic void drive_spi(logic sclk, logic cs_n, logic mosi);
    sclk_request = sclk;
    cs_n_request = cs_n;
    mosi_request = mosi;
    -> pins_requested;
  endfunction

  function automatic void drive_reset(logic level);
    rst_n_request = level;
    -> pins_requested;
  endfunction

  xlt_chip dut (
    .ing_clk(ing_clk),
    .ing_data(ing_data),
    .ing_soc(ing_soc),
    .ing_tag(ing_tag),
    .ing_valid(ing_valid),
    .ing_stall(ing_stall),
    .ega_clk(ega_clk),
    .ega_data(ega_data),
    .ega_soc(ega_soc),
    .ega_tag(ega_tag),
    .ega_valid(ega_valid),
    .ega_stall(egress_stall[0]),
    .egb_clk(egb_clk),
    .egb_data(egb_data),
    .egb_soc(egb_soc),
    .egb_tag(egb_tag),
    .egb_valid(egb_valid),
    .egb_stall(egress_stall[1]),
    .core_clk(core_clk),
    .egr_clk(egr_clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .irq(irq)
  );

  // Core edges at which ing_stall and irq last rose
  longint stall_rise_cycle = 0;
  longint irq_rise_cycle = 0;

  always @(posedge ing_stall)
    stall_rise_cycle = core_cycles;

  always @(posedge irq)
    irq_rise_cycle = core_cycles;

  wire [1:0] egress_valid = {egb_valid, ega_valid};
  wire [1:0] egress_soc = {egb_soc, ega_soc};
  wire [3:0] egress_tag = {egb_tag, ega_tag};
  wire [15:0] egress_data = {egb_data, ega_data};

  // REPORTING
  string test_name = "";
  int errors = 0;
  real watchdog_ns = 2.0e6;
  bit checks_on = 0;            // outputs are judged once rst_n has acted

  function automatic real now();
    return $realtime;
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns  %s", now(), text);
  endfunction

  function automatic void finish_fail();
    $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    $error("run %s failed", test_name);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("%0.1f ns  ERROR %s", now(), text);
    if (errors >= 12)
      finish_fail();
  endfunction

  initial begin : watchdog
    forever begin
      #5000;
      if (now() > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_fail();
      end
    end
  end

  // Releasing rst_n while a frame is open would start the SPI domain in mid-frame.
  always @(posedge rst_n) begin
    assert (spi_cs_n === 1'b1)
    else begin
      $display("BENCH FAIL: rst_n released while spi_cs_n is low");
      $error("rst_n released while spi_cs_n is low");
    end
  end

  // MODEL AND SCOREBOARD
  xlt_model model = new();
  xlt_copy expected [8][$];
  tx_cell recent [$];
  int unsigned copies_whole [2] = '{0, 0};
  int unsigned copies_cut [2] = '{0, 0};
  real copy_soc_ns [2][int unsigned];
  real cell_soc_ns [int unsigned];
  int unsigned next_id = 1;

  function automatic string header_text(bit [7:0] data [53]);
    return $sformatf("%02x %02x %02x %02x %02x id %0d", data[0], data[1], data[2], data[3], data[4],
                     {data[5], data[6], data[7], data[8]});
  endfunction

  function automatic int pending_copies(bit mandatory_only);
    int count;
    count = 0;
    for (int q = 0; q < 8; q++)
      for (int i = 0; i < expected[q].size(); i++)
        if (!mandatory_only || !expected[q][i].optional)
          count++;
    return count;
  endfunction

  function automatic void copy_arrived(int port, bit [1:0] tag, bit [7:0] seen [53], real soc_ns);
    int queue;
    xlt_copy head;
    string differs;
    queue = port * 4 + tag;
    while (expected[queue].size() > 0) begin
      head = expected[queue][0];
      if (head.same_as(seen)) begin
        void'(expected[queue].pop_front());
        copies_whole[port]++;
        copy_soc_ns[port][head.cell_id] = soc_ns;
        return;
      end
      if (!head.optional)
        break;
      void'(expected[queue].pop_front());
    end
    if (expected[queue].size() == 0) begin
      fail($sformatf("egress %s tag %0d: unexpected copy %s", port ? "B" : "A", tag, header_text(seen)));
      return;
    end
    differs = "";
    for (int i = 0; i < 53; i++)
      if (seen[i] != head.data[i])
        differs = {differs, $sformatf(" %0d", i)};
    fail($sformatf("egress %s tag %0d: copy %s, expected %s (copy %0d of its cell), bytes differ:%s",
                   port ? "B" : "A", tag, header_text(seen), header_text(head.data), head.index, differs));
    void'(expected[queue].pop_front());
  endfunction

  // A reset may lose the cells just taken and the copies still queued
  function automatic void loosen(bit ingress, bit [1:0] ports, real lookback_ns);
    if (ingress)
      foreach (recent[i])
        if (!recent[i].optional && recent[i].done_ns >= now() - lookback_ns && !recent[i].no_soc) begin
          recent[i].optional = 1;
          model.loosen_cell(recent[i].result, recent[i].length);
          foreach (recent[i].result.copies[k])
            recent[i].result.copies[k].optional = 1;
        end
    for (int q = 0; q < 8; q++)
      if (ports[q / 4])
        for (int i = 0; i < expected[q].size(); i++)
          model.loosen_copy(expected[q][i]);
  endfunction

  // FRAMER
  tx_cell tx_queue [$];
  tx_cell tx_current;
  bit tx_busy = 0;               // tx_current holds a cell; Verilator 5.046 can drop a null test in a condition
  int tx_position = 0;
  int stall_run = 0;             // edges in a row at which ing_stall was sampled high
  int allowance = 0;             // further bytes a polite framer sends after a stall
  int reaction_limit = 4;
  bit framer_aggressive = 0;     // keep offering bytes while stalled; the chip must ignore them
  int gap_percent = 0;
  bit idle_noise = 0;            // random data, tag and soc while ing_valid is low
  bit framer_hold = 0;
  bit ingress_window = 0;        // cells taken now may be lost to a reset
  bit reopen_armed = 0;
  bit [1:0] egress_window = 2'b00;
  bit [1:0] window_ends_at_reopen = 2'b00;
  int unsigned cells_done = 0;
  int unsigned bytes_ignored = 0;
  real last_ingress_ns = 0.0;
  int unsigned cells_started = 0;
  int unsigned cells_started_seen = 0;
  int unsigned stall_edges_seen = 0;   // edges at which the framer sampled ing_stall high

  function automatic bit framer_idle();
    return !tx_busy && tx_queue.size() == 0;
  endfunction

  // A table change under traffic: cells looked up before it take the earlier tables, and cells
  // whose lookup may meet the write take either
  xlt_model tables_before;
  int change_state = 0;          // 1 while the storing frame runs, 2 once it has ended
  real change_from_ns = 0.0;
  real change_to_ns = 0.0;

  function automatic xlt_result translate_cell(tx_cell sent);
    xlt_result result;
    xlt_result earlier;
    if (change_state == 0 || (change_state == 2 && sent.header_ns > change_to_ns))
      return model.translate(sent.tag, sent.bytes, sent.id);
    earlier = tables_before.translate(sent.tag, sent.bytes, sent.id);
    if (change_state == 1 || sent.header_ns < change_from_ns)
      return earlier;
    result = model.translate(sent.tag, sent.bytes, sent.id);
    if (result.miss != earlier.miss || result.copies.size() != earlier.copies.size()) begin
      fail($sformatf("bench: cell %0d meets a table change that alters its copies", sent.id));
      return result;
    end
    foreach (result.copies[i]) begin
      if (result.copies[i].queue != earlier.copies[i].queue)
        fail($sformatf("bench: cell %0d meets a table change that moves its copy %0d", sent.id, i));
      result.copies[i].has_alternative = 1;
      result.copies[i].alternative = earlier.copies[i].data;
    end
    return result;
  endfunction

  bit ega_data_scan = 0;         // ega_data carries the scan outputs

  function automatic void cell_complete(tx_cell sent);
    xlt_result result;
    string disagreement;
    int port;
    sent.done_ns = now();
    cells_done++;
    if (sent.no_soc)
      return;
    result = translate_cell(sent);
    sent.result = result;
    if (result.fault != "")
      fail($sformatf("bench: cell %0d reads an unprovisioned word: %s", sent.id, result.fault));
    if (sent.check_list) begin
      disagreement = sent.link.agrees(sent.connection_item, result);
      if (disagreement != "")
        fail({"bench: ", disagreement});
    end
    if (sent.expect_miss && !result.miss && !result.hec_error)
      fail($sformatf("bench: cell %0d should miss and does not", sent.id));
    if (sent.expect_hec && !result.hec_error)
      fail($sformatf("bench: cell %0d should fail its HEC and does not", sent.id));
    model.account(result, sent.length, sent.optional);
    recent.push_back(sent);
    if (recent.size() > 64)
      void'(recent.pop_front());
    if (sent.length < 53)
      return;
    foreach (result.copies[i]) begin
      port = result.copies[i].queue[2];
      if (model.discarding[port])
        continue;
      if (ega_data_scan && port == 0)
        foreach (result.copies[i].data[k])
          result.copies[i].data[k] = 8'h00;
      result.copies[i].done_ns = now();
      result.copies[i].optional = sent.optional;
      if (!sent.optional && egress_window[port])
        model.loosen_copy(result.copies[i]);
      expected[result.copies[i].queue].push_back(result.copies[i]);
    end
  endfunction

  // Drives the byte for the next rising edge and knows whether that edge takes it
  function automatic void framer_step();
    bit stall_next;
    bit offer;
    bit taken;
    bit finished;
    bit [7:0] value;

    stall_next = ing_stall !== 1'b0;
    if (!tx_busy && tx_queue.size() > 0 && !framer_hold) begin
      tx_current = tx_queue.pop_front();
      tx_busy = 1;
      tx_position = 0;
    end
    offer = tx_busy && !framer_hold;
    if (offer && !framer_aggressive && stall_run > allowance)
      offer = 0;
    if (offer && gap_percent > 0 && $urandom_range(99, 0) < gap_percent)
      offer = 0;
    taken = offer && (!stall_next || stall_run + 1 <= 5);

    if (offer) begin
      value = tx_position < tx_current.length ? tx_current.bytes[tx_position] : 8'($urandom());
      ing_data <= value;
      ing_soc <= tx_position == 0 && !tx_current.no_soc;
      ing_tag <= (tx_position == 0 || !idle_noise) ? tx_current.tag : 2'($urandom());
      ing_valid <= 1;
    end else begin
      ing_data <= idle_noise ? 8'($urandom()) : 8'h00;
      ing_soc <= idle_noise ? 1'($urandom()) : 1'b0;
      ing_tag <= idle_noise ? 2'($urandom()) : 2'b00;
      ing_valid <= 0;
    end

    if (offer && !taken)
      bytes_ignored++;
    if (taken) begin
      last_ingress_ns = now();
      if (reopen_armed && !stall_next) begin
        reopen_armed = 0;
        ingress_window = 0;
        egress_window = egress_window & ~window_ends_at_reopen;
        window_ends_at_reopen = 0;
      end
      if (tx_position == 0) begin
        cell_soc_ns[tx_current.id] = now() + ing_period / 2.0;
        cells_started++;
      end
      if (tx_position == 3)
        tx_current.header_ns = now() + ing_period / 2.0;
      if (ingress_window)
        tx_current.optional = 1;
      tx_position++;
      finished = tx_position == tx_current.length + tx_current.extra;
      if (finished) begin
        cell_complete(tx_current);
        tx_busy = 0;
      end
    end

    if (stall_next) begin
      stall_edges_seen++;
      if (stall_run == 0)
        allowance = $urandom_range(reaction_limit, 0);
      stall_run++;
    end else
      stall_run = 0;
  endfunction

  always @(negedge ing_clk)
    framer_step();

  // A cell cut off by a reset is never finished; the next cell starts with its soc
  function automatic void abandon_cell();
    if (tx_busy && tx_position > 0) begin
      tx_current.optional = 1;
      tx_current.length = tx_position;
      tx_current.extra = 0;
      cell_complete(tx_current);
      tx_busy = 0;
    end
  endfunction

  function automatic tx_cell new_cell(bit [1:0] tag);
    tx_cell sent;
    sent = new();
    sent.id = next_id++;
    sent.tag = tag;
    return sent;
  endfunction

  function automatic tx_cell cell_of(table_builder tables, connection item, bit [15:0] vci = 0);
    tx_cell sent;
    sent = new_cell(item.tag);
    tables.make_cell(item, vci, sent.id, sent.bytes);
    sent.link = tables;
    sent.connection_item = item;
    sent.check_list = 1;
    item.cells_sent++;
    return sent;
  endfunction

  function automatic void send(tx_cell sent);
    tx_queue.push_back(sent);
  endfunction

  function automatic void send_to(table_builder tables, connection item, bit [15:0] vci = 0);
    send(cell_of(tables, item, vci));
  endfunction

  // A cell that must miss, with a header the tables do not provision
  function automatic void send_miss(bit [1:0] tag, bit [11:0] vpi, bit [15:0] vci);
    tx_cell sent;
    sent = new_cell(tag);
    table_builder::make_raw_cell(tag, {vpi, vci, 4'($urandom())}, sent.id, sent.bytes);
    sent.expect_miss = 1;
    send(sent);
  endfunction

  function automatic void send_bad_hec(table_builder tables, connection item, int bit_number);
    tx_cell sent;
    sent = cell_of(tables, item, 16'd40);
    sent.check_list = 0;
    sent.bytes[bit_number / 8][bit_number % 8] ^= 1'b1;
    sent.expect_hec = 1;
    send(sent);
  endfunction

  function automatic void send_junk(int count);
    tx_cell sent;
    sent = new_cell(0);
    sent.no_soc = 1;
    sent.length = count;
    foreach (sent.bytes[i])
      sent.bytes[i] = 8'($urandom());
    send(sent);
  endfunction

  // EGRESS RECEIVERS
  bit [7:0] rx_bytes [2][53];
  int rx_count [2] = '{0, 0};
  bit [1:0] rx_active = 2'b00;
  bit [1:0] rx_tag [2] = '{2'b00, 2'b00};
  bit [1:0] rx_window_seen = 2'b00;
  real rx_soc_ns [2] = '{0.0, 0.0};
  real last_edge_ns [2] = '{0.0, 0.0};
  real last_valid_ns [2] = '{0.0, 0.0};
  int rx_position_event [2] = '{-1, -1};   // byte number of the byte just received
  bit [1:0] stall_on = 2'b00;
  real stall_rise_ns [2] = '{0.0, 0.0};
  real stall_fall_ns [2] = '{0.0, 0.0};
  int bytes_after_stall [2] = '{0, 0};
  bit [1:0] resume_pending = 2'b00;
  int edges_after_release [2] = '{0, 0};
  int edges_since_stall [2] = '{1000, 1000};
  bit check_gaps = 0;
  bit [1:0] egress_silent = 2'b00;   // the port is in reset and must send nothing
  int max_bytes_after_stall = 0;
  int max_resume_edges = 0;

  function automatic void receive(int port, logic valid, logic soc, logic [1:0] tag, logic [7:0] data);
    if (!checks_on)
      return;
    if (stall_on[port])
      edges_since_stall[port] = 0;
    else if (edges_since_stall[port] < 1000)
      edges_since_stall[port]++;
    if (valid === 1'bx || valid === 1'bz) begin
      fail($sformatf("egress %s: valid is unknown", port ? "B" : "A"));
      return;
    end
    if (egress_window[port])
      rx_window_seen[port] = 1;

    if (resume_pending[port] && last_edge_ns[port] > stall_fall_ns[port]) begin
      edges_after_release[port]++;
      if (valid) begin
        resume_pending[port] = 0;
        if (edges_after_release[port] > max_resume_edges)
          max_resume_edges = edges_after_release[port];
      end else if (edges_after_release[port] >= 6) begin
        resume_pending[port] = 0;
        fail($sformatf("egress %s: no byte within 6 edges after stall fell in mid-copy", port ? "B" : "A"));
      end
    end

    if (!valid) begin
      if (check_gaps && rx_active[port] && !stall_on[port] && edges_since_stall[port] > 8
          && !egress_window[port] && !rx_window_seen[port])
        fail($sformatf("egress %s: gap after byte %0d of a copy", port ? "B" : "A", rx_count[port]));
      return;
    end

    last_valid_ns[port] = now();
    if (egress_silent[port])
      fail($sformatf("egress %s: byte sent while the port is in reset", port ? "B" : "A"));
    if (stall_on[port] && last_edge_ns[port] > stall_rise_ns[port]) begin
      bytes_after_stall[port]++;
      if (bytes_after_stall[port] > max_bytes_after_stall)
        max_bytes_after_stall = bytes_after_stall[port];
      // The byte launched at the first edge after the stall rose is not one of the 4 further bytes
      if (bytes_after_stall[port] == 6)
        fail($sformatf("egress %s: more than 4 bytes after the first edge with stall high", port ? "B" : "A"));
    end

    if (soc) begin
      if (rx_active[port]) begin
        copies_cut[port]++;
        if (!rx_window_seen[port] && !egress_window[port])
          fail($sformatf("egress %s: copy cut after %0d bytes", port ? "B" : "A", rx_count[port]));
      end
      rx_active[port] = 1;
      rx_count[port] = 0;
      rx_tag[port] = tag;
      rx_soc_ns[port] = now();
      rx_window_seen[port] = egress_window[port];
    end else if (!rx_active[port]) begin
      if (!egress_window[port])
        fail($sformatf("egress %s: byte without soc", port ? "B" : "A"));
      return;
    end
    if (tag !== rx_tag[port])
      fail($sformatf("egress %s: tag changes inside a copy", port ? "B" : "A"));
    // In test mode ega_data carries the scan outputs: tied low in the RTL, the chains' last flops in a
    // stitched netlist. Port A's bytes then count as 0 on both sides of the comparison.
    rx_bytes[port][rx_count[port]] = ega_data_scan && port == 0 ? 8'h00 : data;
    rx_position_event[port] = rx_count[port];
    rx_count[port]++;
    if (rx_count[port] == 53) begin
      rx_active[port] = 0;
      copy_arrived(port, rx_tag[port], rx_bytes[port], rx_soc_ns[port]);
    end
  endfunction

  // Both ports launch on egr_clk, so its falling edge samples each byte in the middle of its window
  for (genvar port = 0; port < 2; port++) begin : receiver
    always @(posedge egr_clk)
      last_edge_ns[port] = now();
    always @(negedge egr_clk)
      receive(port, egress_valid[port], egress_soc[port], egress_tag[2 * port +: 2],
              egress_data[8 * port +: 8]);
  end

  // The forwarded clocks follow egr_clk at the pins
  bit forwarded_check = 1;

  always @(posedge egr_clk) begin
    #(egr_period / 4.0);
    if (checks_on && forwarded_check && (ega_clk !== 1'b1 || egb_clk !== 1'b1))
      fail($sformatf("ega_clk %b, egb_clk %b a quarter period after a rising edge of egr_clk", ega_clk, egb_clk));
  end

  always @(negedge egr_clk) begin
    #(egr_period / 4.0);
    if (checks_on && forwarded_check && (ega_clk !== 1'b0 || egb_clk !== 1'b0))
      fail($sformatf("ega_clk %b, egb_clk %b a quarter period after a falling edge of egr_clk", ega_clk, egb_clk));
  end

  function automatic void stall_port(int port, bit on);
    if (on && !stall_on[port]) begin
      stall_rise_ns[port] = now();
      bytes_after_stall[port] = 0;
      resume_pending[port] = 0;
    end
    if (!on && stall_on[port]) begin
      stall_fall_ns[port] = now();
      edges_after_release[port] = 0;
      resume_pending[port] = rx_active[port] && !egress_window[port];
    end
    stall_on[port] = on;
    stall_request[port] = on;
    -> pins_requested;
  endfunction

  // SPI HOST STATE
  real spi_half = 50.0;
  bit spi_fast = 0;
  logic [63:0] spi_received = 0;
  real spi_gap = 200.0;
  int frames = 0;
  real last_bit_ns = 0.0;
  real address_edge_ns = 0.0;   // rising edge that completed the address byte of the last frame
  real align_after_cell = -1.0; // the last rising edge of a frame waits this long after a cell starts
  real irq_rise_ns = 0.0;
  int pointer = -1;             // TBL_ADDR as the chip holds it, -1 when not known
  logic [31:0] data_hi = 0;
  bit data_hi_known = 0;

  // Every timed step of the runs is a method of this class, which Verilator compiles once
  // instead of inlining into each caller. Verilator 5.046 can lose what a waiting loop writes
  // when it is read after the loop, and what a nested waiting loop does at all, so values that
  // outlive a loop are module variables and no waiting loop is nested in another.
  class bench_steps;

    // SPI HOST

    // Bits go out MSB first from the top of a frame of the given length; MISO must be 0 outside read data
    task spi_frame(input int bits, input logic [63:0] outgoing, input int data_first, input int data_last,
                   output logic [63:0] incoming);
      real half;
      // Bulk loading runs faster than the nominal 10 MHz; a read keeps time for the answer to cross
      half = !spi_fast ? spi_half : data_first < bits ? 12.5 : 5.0;
      spi_received = 0;
      drive_spi(0, 0, outgoing[bits - 1]);
      #(half);
      for (int i = 0; i < bits; i++) begin
        spi_received[bits - 1 - i] = spi_miso;
        if ((i < data_first || i > data_last) && spi_miso !== 1'b0)
          fail($sformatf("spi_miso is %b at bit %0d, outside read data", spi_miso, i));
        if (i == bits - 1 && align_after_cell >= 0.0)
          after_next_cell(align_after_cell);
        drive_spi(1, 0, mosi_request);
        last_bit_ns = now();
        if (i == 15)
          address_edge_ns = now();
        #(half);
        drive_spi(0, 0, mosi_request);
        #(half / 8.0);
        if (i + 1 < bits)
          drive_spi(0, 0, outgoing[bits - 2 - i]);
        #(half * 7.0 / 8.0);
      end
      if (half < 50.0)
        #(50.0 - half);
      drive_spi(0, 1, 1'($urandom()));
      frames++;
      incoming = spi_received;
      #(spi_gap);
    endtask

    task reg_write(int address, logic [31:0] value);
      logic [63:0] ignored;
      spi_frame(48, {16'h0, 8'h00, 8'(address), value}, 64, 64, ignored);
    endtask

    task reg_read(int address, output logic [31:0] value);
      logic [63:0] incoming;
      spi_frame(56, {8'h0, 8'h80, 8'(address), 8'($urandom()), 32'h0}, 24, 55, incoming);
      value = incoming[31:0];
    endtask

    task expect_reg(int address, logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] seen;
      reg_read(address, seen);
      if ((seen & mask) !== (value & mask))
        fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address, seen,
                       value, mask));
    endtask

    // The next rising edge of ing_clk that takes byte 0 of a cell, then the given delay
    task after_next_cell(real delay_ns);
      cells_started_seen = cells_started;
      while (cells_started == cells_started_seen)
        @(posedge ing_clk);
      #(delay_ns);
    endtask

    // +nominal_spi keeps every frame at 10 MHz, for a run whose activity gives power
    task bulk_spi(bit fast);
      spi_fast = fast && !$test$plusargs("nominal_spi");
    endtask

    // TABLE ACCESS

    task table_write(int number, int address, logic [63:0] word);
      int value;
      value = (number << 12) | address;
      if (pointer != value)
        reg_write(R_TBL_ADDR, value);
      if (table_is_wide(number) && (!data_hi_known || data_hi !== word[63:32])) begin
        reg_write(R_TBL_DATA_HI, word[63:32]);
        data_hi = word[63:32];
        data_hi_known = 1;
      end
      reg_write(R_TBL_DATA_LO, word[31:0]);
      model.store(number, address, word);
      pointer = address + 1 < table_words(number) ? value + 1 : -1;
    endtask

    task table_read(int number, int address, output logic [63:0] word);
      logic [31:0] low_word;
      logic [31:0] high_word;
      logic [31:0] status;
      reg_write(R_TBL_ADDR, 32'h8000_0000 | (number << 12) | address);
      pointer = (number << 12) | address;
      reg_read(R_TBL_STATUS, status);
      if (status[0] !== 1'b0)
        fail($sformatf("TBL_STATUS still busy a frame after a read of table %0d", number));
      reg_read(R_TBL_DATA_LO, low_word);
      high_word = 0;
      if (table_is_wide(number)) begin
        reg_read(R_TBL_DATA_HI, high_word);
        data_hi = high_word;
        data_hi_known = 1;
      end else
        data_hi_known = 0;
      word = {high_word, low_word};
    endtask

    // Every word of the tables 0 to 4, in address order, as one list. Verilator 5.046 drops
    // effects of nested loops that wait, so the timed steps below walk one flat list.
    function void table_list(table_builder tables, ref int numbers[$], ref int addresses[$]);
      bit [63:0] words [int];
      numbers.delete();
      addresses.delete();
      for (int number = 0; number < 5; number++) begin
        words = tables.words[number];
        foreach (words[address]) begin
          numbers.push_back(number);
          addresses.push_back(address);
        end
      end
    endfunction

    // Loading runs at the bulk SPI rate and leaves the nominal rate set
    task load_tables(table_builder tables);
      int numbers[$];
      int addresses[$];
      table_list(tables, numbers, addresses);
      bulk_spi(1);
      foreach (numbers[i])
        table_write(numbers[i], addresses[i], tables.words[numbers[i]][addresses[i]]);
      bulk_spi(0);
      note($sformatf("%0d table words loaded", numbers.size()));
    endtask

    task verify_tables(table_builder tables, int every);
      int numbers[$];
      int addresses[$];
      logic [63:0] word;
      logic [63:0] written;
      table_list(tables, numbers, addresses);
      foreach (numbers[i])
        if (i % every == 0) begin
          table_read(numbers[i], addresses[i], word);
          written = tables.words[numbers[i]][addresses[i]];
          if (!table_is_wide(numbers[i])) begin
            word[63:32] = 0;
            written[63:32] = 0;
          end
          if (word !== written)
            fail($sformatf("table %0d word %0d reads %016x, written %016x", numbers[i], addresses[i], word,
                           written));
        end
    endtask

    // CHIP CONTROL
    task wait_ns(real time_ns);
      #(time_ns);
    endtask

    task wait_until_ready(string what);
      logic [31:0] status;
      for (int i = 0; i < 40; i++) begin
        reg_read(R_STATUS, status);
        if (status[0] === 1'b1)
          return;
      end
      fail($sformatf("%s: STATUS.DP_READY never rose", what));
    endtask

    task start_datapath(string what);
      reg_write(R_CTRL, DP_RUN);
      wait_until_ready(what);
    endtask

    task check_counters(string what);
      logic [31:0] value;
      for (int i = 0; i < COUNTERS; i++) begin
        reg_read(R_COUNTERS + i, value);
        if (value < model.low[i] || value > model.high[i]) begin
          if (model.low[i] == model.high[i])
            fail($sformatf("%s: %s reads %0d, expected %0d", what, counter_names[i], value, model.low[i]));
          else
            fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, counter_names[i], value, model.low[i],
                           model.high[i]));
        end
        void'(model.settle(i, value));
      end
    endtask

    task check_free(int slots, int descriptors, string what);
      expect_reg(R_FREE_SLOTS, 32'hFFFF_FFFF, slots, {what, ": FREE_SLOTS"});
      expect_reg(R_FREE_DESC, 32'hFFFF_FFFF, descriptors, {what, ": FREE_DESC"});
    endtask

    task wait_for_irq(string what, real limit_ns);
      real start;
      start = now();
      while (irq !== 1'b1 && now() - start < limit_ns)
        #(1.0);
      irq_rise_ns = now();
      if (irq !== 1'b1)
        fail($sformatf("%s did not finish within %0.0f ns", what, limit_ns));
    endtask

    // Sent means sent at the pins. The receiver samples each byte half a period after the port
    // launches it, and irq follows DRAIN_DONE, so the last old byte must be launched before irq rises.
    function void check_drain_sent(int port, int unsigned ids[$], real done_ns);
      real last_launch;
      last_launch = 0.0;
      foreach (ids[i])
        if (!copy_soc_ns[port].exists(ids[i]))
          fail($sformatf("drain: the copy of cell %0d on egress %s was never seen", ids[i], port ? "B" : "A"));
        else if (copy_soc_ns[port][ids[i]] + 52 * egr_period - egr_period / 2.0 > last_launch)
          last_launch = copy_soc_ns[port][ids[i]] + 52 * egr_period - egr_period / 2.0;
      note($sformatf("egress %s: last byte of the old copies launched %0.1f ns before irq", port ? "B" : "A",
                     done_ns - last_launch));
      if (last_launch > done_ns)
        fail($sformatf("DRAIN_DONE came %0.1f ns before the last byte of an old copy left egress %s",
                       last_launch - done_ns, port ? "B" : "A"));
    endfunction

    // Copies of cells up to the given id that must still leave
    function int copies_due_up_to(int unsigned last_id);
      int count;
      count = 0;
      for (int q = 0; q < 8; q++)
        foreach (expected[q][i])
          if (!expected[q][i].optional && expected[q][i].cell_id <= last_id)
            count++;
      return count;
    endfunction

    // Waits until every copy that must leave has left and the ports have been quiet a while
    task wait_quiet(string what, real limit_ns = 2.0e6);
      real start;
      start = now();
      forever begin
        #1000;
        // A copy that a reset cut short shows as a copy that never ends
        for (int port = 0; port < 2; port++)
          if (rx_active[port] && now() - last_valid_ns[port] > 2000.0) begin
            rx_active[port] = 0;
            copies_cut[port]++;
            if (!rx_window_seen[port] && !egress_window[port])
              fail($sformatf("egress %s: copy stopped after %0d bytes", port ? "B" : "A", rx_count[port]));
          end
        if (framer_idle() && pending_copies(1) == 0 && rx_active == 0
            && now() - last_valid_ns[0] > 2000.0 && now() - last_valid_ns[1] > 2000.0
            && now() - last_ingress_ns > 2000.0)
          break;
        if (now() - start > limit_ns) begin
          fail($sformatf("%s: traffic did not drain, %0d copies still due, %0d cells not sent, ing_stall %b",
                         what, pending_copies(1), tx_queue.size() + tx_busy, ing_stall));
          for (int q = 0; q < 8; q++)
            if (expected[q].size() > 0)
              note($sformatf("queue %0d: %0d copies due, first %s, its cell done at %0.1f ns", q,
                             expected[q].size(), header_text(expected[q][0].data), expected[q][0].done_ns));
          report_state();
          finish_fail();
        end
      end
      for (int q = 0; q < 8; q++)
        expected[q].delete();
    endtask

    task report_state();
      logic [31:0] value;
      reg_read(R_STATUS, value);
      note($sformatf("STATUS 0x%08x", value));
      reg_read(R_FREE_SLOTS, value);
      note($sformatf("FREE_SLOTS %0d", value));
      reg_read(R_FREE_DESC, value);
      note($sformatf("FREE_DESC %0d", value));
      for (int i = 0; i < COUNTERS; i++) begin
        reg_read(R_COUNTERS + i, value);
        note($sformatf("%s %0d, model %0d to %0d", counter_names[i], value, model.low[i], model.high[i]));
      end
    endtask

    // Marks what a reset can take with it; the ingress window closes at the first byte taken afterwards
    function void reset_begins(bit ingress, bit [1:0] ports, bit whole_chip);
      if (whole_chip) begin
        model.clear_counts();
        foreach (recent[i])
          recent[i].optional = 1;
        for (int q = 0; q < 8; q++)
          for (int i = 0; i < expected[q].size(); i++)
            expected[q][i].optional = 1;
      end else
        loosen(ingress, ports, 1000.0);
      if (ingress) begin
        ingress_window = 1;
        reopen_armed = 0;
        window_ends_at_reopen |= ports;
      end
      egress_window |= ports;
    endfunction

    function void reset_ends(bit ingress);
      if (ingress)
        reopen_armed = 1;
    endfunction

    task close_egress_window(int port, real delay_ns);
      #(delay_ns);
      egress_window[port] = 0;
    endtask

    task check_held(bit ingress, bit [1:0] ports, string what);
      for (int i = 0; i < 8; i++) begin
        @(negedge ing_clk);
        if (ingress && ing_stall !== 1'b1)
          fail($sformatf("%s: ing_stall is not high while the ingress is in reset", what));
        if (ports[0] && ega_valid !== 1'b0)
          fail($sformatf("%s: ega_valid is not low while egress A is in reset", what));
        if (ports[1] && egb_valid !== 1'b0)
          fail($sformatf("%s: egb_valid is not low while egress B is in reset", what));
      end
    endtask

    // rst_n starts high and falls with spi_cs_n low, so that every asynchronous reset of the
    // chip, the SPI frame clear among them, sees an edge in simulation from any start state.
    task power_on(real low_ns);
      drive_reset(0);
      #(0.5);
      drive_spi(0, 1, 0);
      #(low_ns / 2.0 - 0.5);
      checks_on = 1;
      check_outputs_held("power-on reset");
      #(low_ns / 2.0);
      drive_reset(1);
      #1;
      checks_on = 1;
      model.clear_counts();
      pointer = 0;
      data_hi = 0;
      data_hi_known = 1;
    endtask

    // The bench's settings back at their defaults, every table forgotten, and a new power-on
    task restart(string name);
      note($sformatf("step %s", name));
      framer_aggressive = 0;
      gap_percent = 0;
      idle_noise = 0;
      framer_hold = 0;
      check_gaps = 0;
      egress_silent = 0;
      ingress_window = 0;
      reopen_armed = 0;
      egress_window = 0;
      window_ends_at_reopen = 0;
      change_state = 0;
      ega_data_scan = 0;
      model.discarding = 2'b00;
      stall_port(0, 0);
      stall_port(1, 0);
      core_period = nominal_period;
      ing_period = 12.86;
      egr_period = 12.86;
      for (int q = 0; q < 8; q++)
        expected[q].delete();
      recent.delete();
      model.forget_tables();
      power_on(200.0);
    endtask

    function void check_outputs_held(string what);
      if (ing_stall !== 1'b1 || ega_valid !== 1'b0 || egb_valid !== 1'b0 || irq !== 1'b0)
        fail($sformatf("%s: ing_stall %b, ega_valid %b, egb_valid %b, irq %b while rst_n is low", what, ing_stall,
                       ega_valid, egb_valid, irq));
    endfunction

    // rst_n low for exactly the given time, with the outputs checked while it is low
    task chip_reset(real low_ns, string what);
      reset_begins(1, 2'b11, 1);
      drive_reset(0);
      abandon_cell();
      #(low_ns / 2.0);
      check_outputs_held(what);
      #(low_ns / 2.0);
      check_outputs_held(what);
      reset_ends(1);
      drive_reset(1);
      #1;
      pointer = 0;
      data_hi = 0;
      data_hi_known = 1;
    endtask

    // CONNECTION SETS
    // Two leaves per cell, one on each port, on several tributaries
    function table_builder dual_tables(int count);
      table_builder tables;
      connection item;
      tables = new();
      for (int i = 0; i < count; i++) begin
        item = new(2'(i), 12'(16 + i), 16'(100 + i), 0, 0);
        item.add_target(3'(i % 4), 12'(200 + i), 16'(1000 + i));
        item.add_target(3'(4 + (i + 1) % 4), 12'(300 + i), 16'(2000 + i));
        tables.add(item);
      end
      tables.build();
      return tables;
    endfunction

    // Unicast A, unicast B and dual connections, inline and listed, VP and VC
    function table_builder small_tables();
      table_builder tables;
      connection item;
      tables = new();
      tables.vpctx_start = 510;
      tables.vcdir_start = 509;
      tables.vcctx_start = 1022;
      item = new(0, 12'd7, 16'd33, 0, 1);
      item.add_target(3'd1, 12'd70, 16'd330);
      tables.add(item);
      item = new(1, 12'd7, 16'd34, 0, 1);
      item.add_target(3'd6, 12'd71, 16'd340);
      tables.add(item);
      item = new(2, 12'd900, 16'd300, 0, 0);
      item.add_target(3'd2, 12'd90, 16'd500);
      item.add_target(3'd7, 12'd91, 16'd501);
      tables.add(item);
      item = new(3, 12'd4095, 16'd0, 1, 1);
      item.add_target(3'd4, 12'd4000, 16'd0);
      tables.add(item);
      item = new(3, 12'd4094, 16'd0, 1, 0);
      item.add_target(3'd3, 12'd4001, 16'd0);
      item.add_target(3'd5, 12'd4002, 16'd0);
      tables.add(item);
      tables.build();
      return tables;
    endfunction

    function void send_mixed(table_builder tables, int count);
      connection item;
      for (int i = 0; i < count; i++) begin
        item = tables.connections[$urandom_range(tables.connections.size() - 1, 0)];
        send_to(tables, item, 16'($urandom_range(4095, 0)));
      end
    endfunction

    // RUNS
    task run_workload();
      table_builder tables;
      int first;
      int last;
      real cell_cycles;
      real port_cycles [2];
      real copy_cycles;

      watchdog_ns = now() + 1.0e6;
      tables = dual_tables(8);
      load_tables(tables);
      start_datapath("workload");
      framer_aggressive = 1;
      check_gaps = core_period <= 8.58;

      // The power window holds traffic alone, with every clock at its nominal period
      $display("FIGURE traffic_from_ns %0.1f", $realtime);

      first = next_id + 40;
      last = first + 120;
      for (int i = 0; i < 180; i++)
        send_to(tables, tables.connections[i % 8]);
      wait_quiet("workload");
      $display("FIGURE traffic_to_ns %0.1f", $realtime);
      check_counters("workload");
      check_free(SLOTS, DESCRIPTORS, "workload");

      for (int id = first; id <= last; id++)
        if (!cell_soc_ns.exists(id) || !copy_soc_ns[0].exists(id) || !copy_soc_ns[1].exists(id))
          fail($sformatf("workload: cell %0d or one of its copies was not seen", id));
      if (errors > 0)
        return;
      cell_cycles = (cell_soc_ns[last] - cell_soc_ns[first]) / (last - first) / core_period;
      for (int port = 0; port < 2; port++)
        port_cycles[port] = (copy_soc_ns[port][last] - copy_soc_ns[port][first]) / (last - first) / core_period;
      copy_cycles = 1.0 / (1.0 / port_cycles[0] + 1.0 / port_cycles[1]);
      $display("FIGURE cycles_per_cell %0.2f", cell_cycles);
      $display("FIGURE cycles_per_copy %0.2f", copy_cycles);
      if (cell_cycles > 80.0)
        fail($sformatf("workload: %0.2f core cycles per cell, more than 80", cell_cycles));
      if (copy_cycles > 40.0)
        fail($sformatf("workload: %0.2f core cycles per copy, more than 40", copy_cycles));
    endtask

    task run_spi();
      logic [31:0] value;
      logic [63:0] incoming;
      logic [63:0] word;
      logic [63:0] spare;
      logic [63:0] earlier [2];
      logic [31:0] pattern;
      logic [7:0] odd_commands [4] = '{8'h01, 8'h40, 8'h7F, 8'hC0};

      watchdog_ns = now() + 4.0e6;

      // The first frame after rst_n
      expect_reg(R_ID, 32'hFFFF_FFFF, CHIP_ID, "first frame after rst_n");

      // Reset values
      expect_reg(R_CTRL, 32'hF, 0, "reset value of CTRL");
      expect_reg(R_STATUS, 32'hF, 0, "reset value of STATUS");
      expect_reg(R_IRQ_STATUS, 32'h3F, 0, "reset value of IRQ_STATUS");
      expect_reg(R_IRQ_ENABLE, 32'h3F, 0, "reset value of IRQ_ENABLE");
      expect_reg(R_TBL_ADDR, 32'h73FF, 0, "reset value of TBL_ADDR");
      expect_reg(R_TBL_DATA_LO, 32'hFFFF_FFFF, 0, "reset value of TBL_DATA_LO");
      expect_reg(R_TBL_DATA_HI, 32'hFFFF_FFFF, 0, "reset value of TBL_DATA_HI");
      expect_reg(R_TBL_STATUS, 32'h3, 0, "reset value of TBL_STATUS");
      expect_reg(R_BIST_STATUS, 32'h01FF_0007, 0, "reset value of BIST_STATUS");
      expect_reg(R_SCRATCH, 32'hFFFF_FFFF, 0, "reset value of SCRATCH");
      for (int i = 0; i < COUNTERS; i++)
        expect_reg(R_COUNTERS + i, 32'hFFFF_FFFF, 0, "reset value of a counter");
      check_free(0, 0, "datapath held after rst_n");
      if (irq !== 1'b0)
        fail("irq is not low after rst_n");

      // Write and read back, back to back
      for (int i = 0; i < 6; i++) begin
        pattern = $urandom();
        reg_write(R_SCRATCH, pattern);
        expect_reg(R_SCRATCH, 32'hFFFF_FFFF, pattern, "SCRATCH after a write");
      end
      reg_write(R_SCRATCH, 32'hFFFF_FFFF);
      expect_reg(R_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH all ones");
      reg_write(R_SCRATCH, 32'h0);
      expect_reg(R_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH all zeros");
      for (int i = 0; i < 4; i++) begin
        pattern = $urandom();
        reg_write(R_IRQ_ENABLE, pattern);
        expect_reg(R_IRQ_ENABLE, 32'h3F, pattern, "IRQ_ENABLE after a write");
        // TBL_DATA_LO below stores a word, so the address names a lookup table
        pattern = (pattern & 32'h7FFF_83FF) | ((i % 5) << 12);
        reg_write(R_TBL_ADDR, pattern);
        expect_reg(R_TBL_ADDR, 32'h73FF, pattern, "TBL_ADDR after a write");
        reg_write(R_TBL_DATA_LO, ~pattern);
        expect_reg(R_TBL_DATA_LO, 32'hFFFF_FFFF, ~pattern, "TBL_DATA_LO after a write");
        reg_write(R_TBL_DATA_HI, pattern ^ 32'h5A5A_A5A5);
        expect_reg(R_TBL_DATA_HI, 32'hFFFF_FFFF, pattern ^ 32'h5A5A_A5A5, "TBL_DATA_HI after a write");
      end
      reg_write(R_IRQ_ENABLE, 0);
      if (irq !== 1'b0)
        fail("irq is high with IRQ_ENABLE cleared");

      // Read-only registers keep their value
      reg_write(R_ID, 32'h1234_5678);
      expect_reg(R_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after a write");
      reg_write(R_STATUS, 32'hF);
      expect_reg(R_STATUS, 32'hF, 0, "STATUS after a write");
      reg_write(R_IRQ_STATUS, 32'h3F);
      expect_reg(R_IRQ_STATUS, 32'h3F, 0, "IRQ_STATUS after writing ones");
      reg_write(R_TBL_STATUS, 32'h3);
      expect_reg(R_TBL_STATUS, 32'h3, 0, "TBL_STATUS after a write");
      reg_write(R_BIST_STATUS, 32'h01FF_0007);
      expect_reg(R_BIST_STATUS, 32'h01FF_0007, 0, "BIST_STATUS after a write");
      for (int i = 0; i < COUNTERS; i++) begin
        reg_write(R_COUNTERS + i, 32'hFFFF_FFFF);
        expect_reg(R_COUNTERS + i, 32'hFFFF_FFFF, 0, "a counter after a write");
      end
      reg_write(R_FREE_SLOTS, 32'h55);
      reg_write(R_FREE_DESC, 32'h55);
      check_free(0, 0, "free counts after writes");

      // Unused addresses and register numbers with bits 7:6 set
      for (int address = 8'h0D; address < 8'h40; address++) begin
        if (address >= R_COUNTERS && address <= R_FREE_DESC)
          continue;
        reg_write(address, 32'hFFFF_FFFF);
        expect_reg(address, 32'hFFFF_FFFF, 0, $sformatf("unused address 0x%02x", address));
      end
      reg_write(R_SCRATCH, 32'hC001_D00D);
      for (int high = 1; high < 4; high++) begin
        reg_write((high << 6) | R_SCRATCH, 32'h0BAD_0BAD);
        expect_reg((high << 6) | R_SCRATCH, 32'hFFFF_FFFF, 0, "SCRATCH alias with bits 7:6 set");
        expect_reg((high << 6) | R_ID, 32'hFFFF_FFFF, 0, "ID alias with bits 7:6 set");
      end
      expect_reg(R_SCRATCH, 32'hFFFF_FFFF, 32'hC001_D00D, "SCRATCH after writes to its aliases");

      // Short frames have no effect, bits after a frame are ignored
      for (int bits = 0; bits < 48; bits += (bits < 8 ? 1 : 7)) begin
        if (bits == 0) begin
          drive_spi(0, 0, 0);
          #(spi_half);
          drive_spi(0, 1, 0);
          #(spi_gap);
        end else
          spi_frame(bits, {16'h0, 8'h00, 8'(R_SCRATCH), 32'hDEAD_BEEF} >> (48 - bits), 64, 64, incoming);
      end
      spi_frame(47, {16'h0, 8'h00, 8'(R_SCRATCH), 32'hDEAD_BEEF} >> 1, 64, 64, incoming);
      expect_reg(R_SCRATCH, 32'hFFFF_FFFF, 32'hC001_D00D, "SCRATCH after short frames");
      spi_frame(20, 64'({8'h80, 8'(R_SCRATCH), 4'h0}), 64, 64, incoming);
      spi_frame(60, {8'h00, 8'(R_SCRATCH), 32'h1357_9BDF, 12'hFFF}, 64, 64, incoming);
      expect_reg(R_SCRATCH, 32'hFFFF_FFFF, 32'h1357_9BDF, "SCRATCH after a long write frame");
      spi_frame(64, {8'h80, 8'(R_SCRATCH), 8'h00, 32'h0, 8'hFF}, 24, 55, incoming);
      if (incoming[39:8] !== 32'h1357_9BDF)
        fail($sformatf("a long read frame returns 0x%08x", incoming[39:8]));

      // Command bytes other than 0x00 and 0x80 have no effect
      foreach (odd_commands[i]) begin
        spi_frame(48, {16'h0, odd_commands[i], 8'(R_SCRATCH), 32'hBAD0_0000 | i}, 64, 64, incoming);
        spi_frame(56, {8'h0, odd_commands[i] | 8'h80, 8'(R_ID), 8'h00, 32'h0}, 64, 64, incoming);
      end
      expect_reg(R_SCRATCH, 32'hFFFF_FFFF, 32'h1357_9BDF, "SCRATCH after frames with other command bytes");

      // Table access: staged 64-bit writes, auto-increment, reads, half words
      reg_write(R_TBL_ADDR, (VPDIR << 12) | 100);
      pointer = (VPDIR << 12) | 100;
      for (int i = 0; i < 4; i++) begin
        reg_write(R_TBL_DATA_HI, 32'hA000_0000 + i);
        reg_write(R_TBL_DATA_LO, 32'h0000_B000 + i);
      end
      reg_write(R_TBL_DATA_HI, 32'hEEEE_EEEE);
      for (int i = 0; i < 4; i++) begin
        table_read(VPDIR, 100 + i, word);
        if (word !== {32'hA000_0000 + i, 32'h0000_B000 + i})
          fail($sformatf("VPDIR word %0d reads %016x after staged writes", 100 + i, word));
      end
      // A read leaves the address as it is, and TBL_DATA_HI alone stores nothing
      table_read(VPDIR, 104, word);
      reg_write(R_TBL_DATA_HI, 32'h1111_2222);
      table_read(VPDIR, 104, spare);
      if (spare !== word)
        fail("writing TBL_DATA_HI alone changed a table word");
      reg_write(R_TBL_DATA_LO, 32'h3333_4444);
      table_read(VPDIR, 104, spare);
      if (spare !== {word[63:32], 32'h3333_4444})
        fail($sformatf("a write after a read stores %016x at the address read", spare));
      table_read(VPDIR, 101, word);
      if (word !== {32'hA000_0001, 32'h0000_B001})
        fail("a later write changed an earlier table word");
      reg_write(R_TBL_ADDR, (LEAF << 12) | 511);
      reg_write(R_TBL_DATA_HI, 32'h8765_4321);
      reg_write(R_TBL_DATA_LO, 32'hFEDC_BA98);
      reg_write(R_TBL_ADDR, (VCCTX << 12) | 1022);
      reg_write(R_TBL_DATA_LO, 32'h1111_0000);
      reg_write(R_TBL_DATA_LO, 32'h2222_0000);
      reg_write(R_TBL_ADDR, (VCCTX << 12) | 512);
      reg_write(R_TBL_DATA_LO, 32'h3333_0000);
      reg_write(R_TBL_ADDR, (VPCTX << 12) | 0);
      reg_write(R_TBL_DATA_LO, 32'h4444_0000);
      reg_write(R_TBL_DATA_LO, 32'h5555_0000);
      reg_write(R_TBL_ADDR, (VCDIR << 12) | 300);
      reg_write(R_TBL_DATA_HI, 32'hFFFF_FFFF);
      reg_write(R_TBL_DATA_LO, 32'hFFFF_FFFF);
      table_read(LEAF, 511, word);
      if (word !== 64'h8765_4321_FEDC_BA98)
        fail($sformatf("LEAF word 511 reads %016x", word));
      table_read(VCCTX, 1022, word);
      if (word[31:0] !== 32'h1111_0000)
        fail($sformatf("VCCTX word 1022 reads %08x", word[31:0]));
      table_read(VCCTX, 1023, word);
      if (word[31:0] !== 32'h2222_0000)
        fail($sformatf("VCCTX word 1023 reads %08x", word[31:0]));
      table_read(VCCTX, 512, word);
      if (word[31:0] !== 32'h3333_0000)
        fail($sformatf("VCCTX word 512 reads %08x", word[31:0]));
      table_read(VPCTX, 1, word);
      if (word[31:0] !== 32'h5555_0000)
        fail($sformatf("VPCTX word 1 reads %08x", word[31:0]));
      table_read(VPCTX, 0, word);
      if (word[31:0] !== 32'h4444_0000)
        fail($sformatf("VPCTX word 0 reads %08x", word[31:0]));
      table_read(VCDIR, 300, word);
      if (word !== 64'hFFFF_FFFF_FFFF_FFFF)
        fail($sformatf("VCDIR word 300 reads %016x, reserved bits included", word));

      // A 32-bit read clears TBL_DATA_HI, 512-word tables ignore address bit 9, table 7 is refused
      reg_write(R_TBL_DATA_HI, 32'h7777_7777);
      table_read(VPCTX, 0, word);
      expect_reg(R_TBL_DATA_HI, 32'hFFFF_FFFF, 0, "TBL_DATA_HI after a read of a 32-bit table");
      reg_write(R_TBL_ADDR, (LEAF << 12) | 512 | 77);
      reg_write(R_TBL_DATA_HI, 32'h0123_4567);
      reg_write(R_TBL_DATA_LO, 32'h89AB_CDEF);
      table_read(LEAF, 77, word);
      if (word !== 64'h0123_4567_89AB_CDEF)
        fail($sformatf("LEAF word 77 reads %016x after a write to address 589", word));
      reg_write(R_TBL_ADDR, (7 << 12) | 5);
      reg_write(R_TBL_DATA_LO, 32'h1);
      expect_reg(R_TBL_STATUS, 32'h2, 32'h2, "TBL_STATUS.refused after a write of table 7");
      reg_write(R_TBL_ADDR, 32'h8000_0000 | (7 << 12) | 5);
      expect_reg(R_TBL_STATUS, 32'h2, 32'h2, "TBL_STATUS.refused after a read of table 7");
      table_read(LEAF, 77, word);
      expect_reg(R_TBL_STATUS, 32'h2, 32'h0, "TBL_STATUS.refused after the next access");

      // Datapath state tables while held: written and read; refused while running
      for (int number = LINK; number <= CBUF; number++) begin
        table_write(number, 17, {32'hC0DE_0000 | number, 32'h0F0F_0000 | number});
        table_write(number, 18, {32'h1234_0000 | number, 32'h5678_0000 | number});
        table_read(number, 17, word);
        if (word[31:0] !== (32'h0F0F_0000 | number) || (number == CBUF && word[63:32] !== (32'hC0DE_0000 | number)))
          fail($sformatf("table %0d word 17 reads %016x while the datapath is held", number, word));
        expect_reg(R_TBL_STATUS, 32'h3, 0, "TBL_STATUS after a permitted access");
      end
      start_datapath("spi run");
      check_free(SLOTS, DESCRIPTORS, "datapath running and idle");
      expect_reg(R_STATUS, 32'h1, 32'h1, "STATUS.DP_READY");
      for (int number = LINK; number <= CBUF; number++) begin
        table_read(number, 40, earlier[number - LINK]);
        reg_write(R_TBL_ADDR, (number << 12) | 40);
        if (number == CBUF)
          reg_write(R_TBL_DATA_HI, ~earlier[1][63:32]);
        reg_write(R_TBL_DATA_LO, ~earlier[number - LINK][31:0]);
        expect_reg(R_TBL_STATUS, 32'h2, 32'h2, $sformatf("TBL_STATUS.refused after a write of table %0d while running", number));
        expect_reg(R_TBL_STATUS, 32'h2, 32'h2, "TBL_STATUS.refused stays until the next access");
        table_read(number, 40, word);
        expect_reg(R_TBL_STATUS, 32'h2, 32'h0, "TBL_STATUS.refused after a permitted read");
        if (word[31:0] !== earlier[number - LINK][31:0])
          fail($sformatf("a refused write changed word 40 of table %0d", number));
      end
      pointer = -1;
      check_free(SLOTS, DESCRIPTORS, "free counts after refused writes");
      reg_write(R_BIST_CTRL, 0);
      expect_reg(R_BIST_STATUS, 32'h3, 32'h0, "BIST_STATUS after writing 0 to BIST_CTRL");

      // CTRL bits
      for (int bits = 0; bits < 16; bits++) begin
        reg_write(R_CTRL, bits);
        expect_reg(R_CTRL, 32'hF, bits, "CTRL after a write");
      end
      reg_write(R_CTRL, 0);
      check_free(0, 0, "datapath held by CTRL");
      expect_reg(R_STATUS, 32'h1, 32'h0, "STATUS.DP_READY while held");

      // rst_n in mid-frame, the frame finished by the host
      reg_write(R_SCRATCH, 32'h2468_ACE0);
      fork
        spi_frame(48, {16'h0, 8'h00, 8'(R_SCRATCH), 32'h9999_9999}, 64, 64, incoming);
        begin
          #(spi_half * 40);
          drive_reset(0);
        end
      join
      #(150.0);
      drive_reset(1);
      #1;
      pointer = 0;
      data_hi = 0;
      expect_reg(R_SCRATCH, 32'hFFFF_FFFF, 0, "SCRATCH in the first frame after rst_n in mid-frame");
      expect_reg(R_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after rst_n in mid-frame");

      // rst_n in mid-frame, the frame abandoned
      reg_write(R_SCRATCH, 32'h0000_1111);
      fork
        spi_frame(30, {16'h0, 8'h00, 8'(R_SCRATCH), 32'h7777_7777} >> 18, 64, 64, incoming);
        begin
          #(spi_half * 20);
          drive_reset(0);
        end
      join
      #(100.0);
      drive_reset(1);
      #1;
      reg_write(R_SCRATCH, 32'h0000_2222);
      expect_reg(R_SCRATCH, 32'hFFFF_FFFF, 32'h0000_2222, "SCRATCH written in the first frame after rst_n");

      // rst_n in the data phase of a read
      fork
        spi_frame(56, {8'h0, 8'h80, 8'(R_ID), 8'h00, 32'h0}, 0, 55, incoming);
        begin
          #(spi_half * 70);
          drive_reset(0);
        end
      join
      #(100.0);
      drive_reset(1);
      #1;
      expect_reg(R_SCRATCH, 32'hFFFF_FFFF, 0, "SCRATCH after rst_n in a read");
      pointer = 0;
      data_hi = 0;
      data_hi_known = 1;
      check_counters("spi");
    endtask

    task run_mix();
      table_builder tables;
      connection item;
      connection vc_connections[$];
      connection vp_connections[$];
      int vcis[$];
      int total;
      int per_vp;
      int spread;
      int candidate;
      bit [11:0] vpis [16];
      bit taken [int];
      logic [31:0] value;

      watchdog_ns = now() + 6.0e6;
      tables = new();
      tables.fill_reserved = 1;
      tables.vpctx_start = 500;
      tables.vcdir_start = 470;
      tables.vcctx_start = 1000;
      tables.leaf_start = 3;
      tables.vcdir_slack = 1;
      vpis = '{12'd0, 12'd1, 12'd31, 12'd32, 12'd33, 12'd100, 12'd101, 12'd1000, 12'd2047, 12'd2048, 12'd3000,
               12'd4064, 12'd4065, 12'd4090, 12'd4095, 12'd77};

      // Every VC context of the chip
      total = 0;
      for (int vp = 0; vp < 16; vp++) begin
        per_vp = 64;
        spread = (vp % 2 == 0) ? 96 : 64 * (vp + 8);
        taken.delete();
        vcis.delete();
        while (vcis.size() < per_vp) begin
          candidate = 32 + $urandom_range(spread - 1, 0);
          if (!taken.exists(candidate)) begin
            taken[candidate] = 1;
            vcis.push_back(candidate);
          end
        end
        foreach (vcis[i]) begin
          item = new(2'(vp % 4), vpis[vp], 16'(vcis[i]), 0, (total % 19) != 5);
          item.add_target(3'($urandom_range(7, 0)), 12'($urandom()), 16'($urandom()));
          if (!item.inline_translation)
            for (int k = 0; k < 1 + total % 3; k++)
              item.add_target(3'($urandom_range(7, 0)), 12'($urandom()), 16'($urandom()));
          tables.add(item);
          vc_connections.push_back(item);
          total++;
        end
      end

      // VP-switched connections, inline and listed, on the F4 OAM VCIs among others
      for (int i = 0; i < 8; i++) begin
        item = new(2'(i % 4), 12'(200 + 40 * i), 16'd0, 1, i < 4);
        item.add_target(3'(i), 12'($urandom()), 16'($urandom()));
        if (i >= 4)
          for (int k = 0; k < i - 2; k++)
            item.add_target(3'($urandom_range(7, 0)), 12'($urandom()), 16'($urandom()));
        tables.add(item);
        vp_connections.push_back(item);
      end
      tables.add_empty_group(2'd1, 7'd50);
      tables.build();
      load_tables(tables);
      bulk_spi(1);
      verify_tables(tables, 37);
      bulk_spi(0);
      note($sformatf("%0d VC and %0d VP connections, %0d leaves", vc_connections.size(), vp_connections.size(),
                     tables.leaves_used));
      start_datapath("mix");

      // Bytes before any soc are ignored
      send_junk(20);
      gap_percent = 6;
      idle_noise = 1;
      vc_connections.shuffle();
      foreach (vc_connections[i]) begin
        send_to(tables, vc_connections[i]);
        if (i % 16 == 3)
          send_to(tables, vp_connections[i % 8], 16'(i % 5 == 0 ? 3 : i % 5 == 1 ? 4 : i));
        if (i % 40 == 7) begin
          send_miss(2'd1, 12'(50 * 32 + i % 32), 16'(i));
          send_miss(vc_connections[i].tag, vc_connections[i].vpi, 16'd65535);
          send_miss(vc_connections[i].tag, vc_connections[i].vpi ^ 12'h010, 16'd40);
          send_miss(vc_connections[i].tag, vc_connections[i].vpi, 16'd3);
        end
        if (i % 50 == 11)
          send_bad_hec(tables, vc_connections[(i + 1) % 1024], i % 40);
        if (i % 64 == 13) begin
          tx_queue[$].length = 30 + i % 23;
          tx_queue[$].check_list = 0;
        end
        if (i % 64 == 29)
          tx_queue[$].extra = 1 + i % 9;
        if (i % 64 == 45) begin
          send_to(tables, vc_connections[(i + 7) % 1024]);
          tx_queue[$].length = 1 + i % 4;
          tx_queue[$].check_list = 0;
        end
        if (i == 512) begin
          wait_quiet("mix, first half");
          framer_aggressive = 1;
          gap_percent = 2;
        end
      end
      foreach (vp_connections[i]) begin
        send_to(tables, vp_connections[i], 16'd3);
        send_to(tables, vp_connections[i], 16'd4);
        send_to(tables, vp_connections[i], 16'd40);
        send_to(tables, vp_connections[i], 16'd41);
      end
      wait_quiet("mix");
      check_counters("mix");
      check_free(SLOTS, DESCRIPTORS, "mix, drained");
      expect_reg(R_IRQ_STATUS, 32'h3F, (1 << IRQ_HEC) | (1 << IRQ_MISS) | (1 << IRQ_ABORT), "IRQ_STATUS after the mix");
      if (irq !== 1'b0)
        fail("irq is high with no interrupt enabled");
      for (int bit_number = 0; bit_number < 6; bit_number++) begin
        reg_write(R_IRQ_ENABLE, 1 << bit_number);
        #(200.0);
        if (irq !== (bit_number == IRQ_HEC || bit_number == IRQ_MISS || bit_number == IRQ_ABORT))
          fail($sformatf("irq is %b with only IRQ_ENABLE bit %0d set", irq, bit_number));
      end
      reg_write(R_IRQ_ENABLE, 32'h3F);
      reg_write(R_IRQ_STATUS, 1 << IRQ_HEC);
      expect_reg(R_IRQ_STATUS, 32'h3F, (1 << IRQ_MISS) | (1 << IRQ_ABORT), "IRQ_STATUS after clearing the HEC bit");
      reg_write(R_IRQ_STATUS, (1 << IRQ_MISS) | (1 << IRQ_ABORT));
      expect_reg(R_IRQ_STATUS, 32'h3F, 0, "IRQ_STATUS after clearing every bit");
      #(200.0);
      if (irq !== 1'b0)
        fail("irq stays high after IRQ_STATUS was cleared");
      table_read(LINK, 3, value);
      table_read(CBUF, 77, value);
    endtask

    task run_full();
      table_builder tables;
      connection long_list;
      connection looped;
      connection unicast_a;
      connection fan_a;
      connection unicast_b;
      logic [31:0] value;

      watchdog_ns = now() + 6.0e6;
      tables = new();
      tables.leaf_start = 100;
      long_list = new(0, 12'd10, 16'd100, 0, 0);
      long_list.add_target(3'd5, 12'd1, 16'd1);
      for (int i = 1; i < 120; i++)
        long_list.add_target(3'(i % 3 == 0 ? 4 + i % 4 : i % 4), 12'(i), 16'(i + 1000));
      tables.add(long_list);
      looped = new(1, 12'd10, 16'd200, 0, 0);
      looped.loop = 1;
      looped.add_target(3'd0, 12'd20, 16'd20);
      looped.add_target(3'd6, 12'd21, 16'd21);
      looped.add_target(3'd1, 12'd22, 16'd22);
      tables.add(looped);
      unicast_a = new(2, 12'd10, 16'd300, 0, 1);
      unicast_a.add_target(3'd2, 12'd30, 16'd30);
      tables.add(unicast_a);
      unicast_b = new(2, 12'd10, 16'd301, 0, 1);
      unicast_b.add_target(3'd7, 12'd31, 16'd31);
      tables.add(unicast_b);
      fan_a = new(3, 12'd11, 16'd0, 1, 0);
      for (int i = 0; i < 5; i++)
        fan_a.add_target(3'(i % 4), 12'(40 + i), 16'd0);
      tables.add(fan_a);
      tables.build();
      load_tables(tables);
      start_datapath("full");
      framer_aggressive = 1;

      // Long leaf lists, the first leaf on an idle port
      for (int i = 0; i < 4; i++)
        send_to(tables, long_list);
      for (int i = 0; i < 6; i++)
        send_to(tables, unicast_b);
      wait_quiet("long leaf lists");
      check_counters("long leaf lists");
      check_free(SLOTS, DESCRIPTORS, "long leaf lists, drained");

      // A list with no last flag stops at 512 leaves, beyond the descriptor pool. Cells cut short
      // just after their HEC wait behind the walk and are aborted before their lookup starts.
      send_to(tables, looped);
      for (int i = 0; i < 3; i++) begin
        send_to(tables, unicast_a);
        tx_queue[$].length = 6;
        tx_queue[$].check_list = 0;
      end
      send_to(tables, unicast_a);
      wait_quiet("walk limit", 900000.0);
      check_counters("walk limit");
      expect_reg(R_IRQ_STATUS, 1 << IRQ_WALK, 1 << IRQ_WALK, "IRQ_STATUS walk error");
      reg_write(R_IRQ_STATUS, 32'h3F);

      // A long stall fills the cell buffer, and ingress stalls
      stall_port(0, 1);
      for (int i = 0; i < SLOTS + 20; i++)
        send_to(tables, unicast_a);
      send_to(tables, unicast_b);
      wait_ns(150000.0);
      if (ing_stall !== 1'b1)
        fail("ing_stall is low with the cell buffer full");
      // The chip may keep one slot for a cell that the framer can still start after the stall
      reg_read(R_FREE_SLOTS, value);
      if (value > 1)
        fail($sformatf("FREE_SLOTS reads %0d with the cell buffer full", value));
      stall_port(0, 0);
      wait_quiet("full cell buffer");
      check_counters("full cell buffer");
      check_free(SLOTS, DESCRIPTORS, "full cell buffer, drained");

      // Five copies a cell on a stalled port empty the descriptor pool; the walk waits
      stall_port(0, 1);
      for (int i = 0; i < 110; i++)
        send_to(tables, fan_a, 16'(i));
      send_to(tables, unicast_b);
      wait_ns(120000.0);
      if (ing_stall !== 1'b1)
        fail("ing_stall is low with the descriptor pool empty");
      expect_reg(R_FREE_DESC, 32'hFFFF_FFFF, 0, "FREE_DESC with the pool empty");
      reg_read(R_FREE_SLOTS, value);
      note($sformatf("FREE_SLOTS %0d with the descriptor pool empty", value));
      stall_port(0, 0);
      wait_quiet("empty descriptor pool", 900000.0);
      check_counters("empty descriptor pool");
      check_free(SLOTS, DESCRIPTORS, "empty descriptor pool, drained");
    endtask

    task run_drain();
      table_builder tables;
      connection old_connection;
      connection new_connection;
      connection through_b;
      connection rewritten;
      connection old_b;
      connection through_a;
      connection looped;
      logic [31:0] status;
      logic [63:0] word;
      int directory_address;
      int context_address;
      int leaf_address;
      int queued;
      int position;
      int unsigned old_ids[$];
      int unsigned last_id;
      real drain_done_ns;
      bit [7:0] changed [53];

      watchdog_ns = now() + 4.0e6;
      tables = new();
      old_connection = new(0, 12'd5, 16'd64, 0, 1);
      old_connection.add_target(3'd0, 12'd111, 16'd1111);
      tables.add(old_connection);
      through_b = new(1, 12'd5, 16'd65, 0, 1);
      through_b.add_target(3'd5, 12'd222, 16'd2222);
      tables.add(through_b);
      rewritten = new(2, 12'd5, 16'd66, 0, 0);
      rewritten.add_target(3'd1, 12'd333, 16'd3333);
      rewritten.add_target(3'd6, 12'd334, 16'd3334);
      tables.add(rewritten);
      old_b = new(3, 12'd5, 16'd96, 0, 1);
      old_b.add_target(3'd4, 12'd444, 16'd4441);
      tables.add(old_b);
      through_a = new(2, 12'd5, 16'd130, 0, 1);
      through_a.add_target(3'd2, 12'd445, 16'd4451);
      tables.add(through_a);
      looped = new(1, 12'd6, 16'd70, 0, 0);
      looped.loop = 1;
      looped.add_target(3'd1, 12'd61, 16'd610);
      looped.add_target(3'd6, 12'd62, 16'd620);
      looped.add_target(3'd3, 12'd63, 16'd630);
      looped.add_target(3'd7, 12'd64, 16'd640);
      tables.add(looped);
      tables.build();
      load_tables(tables);
      start_datapath("drain");
      reg_write(R_IRQ_ENABLE, 1 << IRQ_DRAIN);

      // Copies queued behind a stalled port, then the connection unlinked
      stall_port(0, 1);
      for (int i = 0; i < 12; i++) begin
        send_to(tables, old_connection);
        old_ids.push_back(tx_queue[$].id);
        send_to(tables, through_b);
      end
      while (!framer_idle())
        @(posedge ing_clk);
      wait_ns(3000.0);
      queued = expected[0].size();
      directory_address = model.vc_directory_address(0, 12'd5, 16'd64);
      context_address = model.vc_context_address(0, 12'd5, 16'd64);
      word = model.memory[VCDIR][directory_address];
      word[0] = 1'b0;
      table_write(VCDIR, directory_address, word);
      note($sformatf("connection unlinked with %0d copies queued", queued));

      // The drain waits for the stalled copies, and traffic goes on meanwhile
      reg_write(R_DRAIN, 1);
      for (int i = 0; i < 4; i++) begin
        send_to(tables, through_b);
        send_miss(0, 12'd5, 16'd64);
        reg_read(R_STATUS, status);
        if (status[2] !== 1'b0)
          fail("STATUS.DRAIN_DONE is set while copies of older cells wait behind a stall");
        if (irq !== 1'b0)
          fail("irq is high before the drain is done");
      end
      if (expected[0].size() < queued)
        fail("copies left a stalled port");
      for (int i = 0; i < 10; i++)
        send_to(tables, through_b);
      stall_port(0, 0);
      wait_for_irq("the drain", 100000.0);
      drain_done_ns = irq_rise_ns;
      expect_reg(R_STATUS, 32'h4, 32'h4, "STATUS.DRAIN_DONE");
      expect_reg(R_IRQ_STATUS, 1 << IRQ_DRAIN, 1 << IRQ_DRAIN, "IRQ_STATUS drain bit");

      // The old entries reused at once for a new translation; old copies keep theirs
      new_connection = new(0, 12'd5, 16'd64, 0, 1);
      new_connection.add_target(3'd3, 12'd444, 16'd4444);
      table_write(VCCTX, context_address, {32'h0, 1'b1, 3'd3, 12'd444, 16'd4444});
      word[0] = 1'b1;
      table_write(VCDIR, directory_address, word);
      for (int i = 0; i < 6; i++) begin
        send_to(tables, new_connection);
        send_to(tables, through_b);
      end
      wait_quiet("drain");
      check_counters("drain");
      reg_write(R_IRQ_STATUS, 1 << IRQ_DRAIN);
      check_drain_sent(0, old_ids, drain_done_ns);

      // The same on egress B, with newer copies to B right behind the old ones, so that its FIFO
      // is still written while the old bytes leave it
      stall_port(1, 1);
      old_ids.delete();
      for (int i = 0; i < 10; i++) begin
        send_to(tables, old_b);
        old_ids.push_back(tx_queue[$].id);
        send_to(tables, through_a);
      end
      while (!framer_idle())
        @(posedge ing_clk);
      wait_ns(3000.0);
      directory_address = model.vc_directory_address(3, 12'd5, 16'd96);
      word = model.memory[VCDIR][directory_address];
      word[0] = 1'b0;
      table_write(VCDIR, directory_address, word);
      reg_write(R_DRAIN, 1);
      for (int i = 0; i < 12; i++)
        send_to(tables, through_b);
      while (!framer_idle())
        @(posedge ing_clk);
      expect_reg(R_STATUS, 32'h4, 32'h0, "STATUS.DRAIN_DONE while old copies wait behind a stall on egress B");
      stall_port(1, 0);
      wait_for_irq("the drain on egress B", 100000.0);
      drain_done_ns = irq_rise_ns;
      wait_quiet("drain on egress B");
      check_counters("drain on egress B");
      check_drain_sent(1, old_ids, drain_done_ns);
      reg_write(R_IRQ_STATUS, 32'h3F);

      // A drain written just after the previous one ended, while a list with no last flag is
      // still being walked, waits for every copy of that list
      stall_port(0, 1);
      for (int i = 0; i < 3; i++)
        send_to(tables, through_a);
      while (!framer_idle())
        @(posedge ing_clk);
      wait_ns(2000.0);
      bulk_spi(1);
      reg_write(R_DRAIN, 1);
      bulk_spi(0);
      send_to(tables, looped);
      wait_ns(1000.0);
      stall_port(0, 0);
      wait_for_irq("the first of two drains", 100000.0);
      bulk_spi(1);
      reg_write(R_IRQ_STATUS, 1 << IRQ_DRAIN);
      reg_write(R_DRAIN, 1);
      bulk_spi(0);
      last_id = next_id - 1;
      note($sformatf("second drain written with %0d copies due", copies_due_up_to(last_id)));
      wait_for_irq("the second of two drains", 1.0e6);
      wait_ns(20.0);
      if (copies_due_up_to(last_id) > 0)
        fail($sformatf("DRAIN_DONE with %0d copies of older cells still to be sent", copies_due_up_to(last_id)));
      wait_quiet("two drains");
      check_counters("two drains");
      reg_write(R_IRQ_STATUS, 32'h3F);

      // A drain with nothing in flight, and DRAIN_DONE cleared by a datapath reset
      reg_write(R_DRAIN, 1);
      expect_reg(R_STATUS, 32'h4, 32'h4, "STATUS.DRAIN_DONE of a drain with nothing queued");
      reg_write(R_CTRL, 0);
      expect_reg(R_STATUS, 32'h4, 32'h0, "STATUS.DRAIN_DONE after a datapath reset");
      start_datapath("drain, restart");
      reg_write(R_IRQ_STATUS, 32'h3F);

      // A leaf rewritten under a stall changes the copies that have not started
      stall_port(0, 1);
      stall_port(1, 1);
      for (int i = 0; i < 8; i++)
        send_to(tables, rewritten);
      while (!framer_idle())
        @(posedge ing_clk);
      wait_ns(3000.0);
      leaf_address = -1;
      for (int address = 0; address < 512; address++)
        if (tables.words[LEAF].exists(address) && tables.words[LEAF][address][59:48] == 12'd333)
          leaf_address = address;
      word = model.memory[LEAF][leaf_address];
      word[59:48] = 12'd555;
      position = 0;
      for (int i = 0; i < expected[1].size(); i++) begin
        changed = expected[1][i].data;
        changed[0] = 8'(12'd555 >> 4);
        changed[1][7:4] = 4'(12'd555);
        changed[4] = hec_of({changed[0], changed[1], changed[2], changed[3]});
        if (position < 2) begin
          expected[1][i].has_alternative = 1;
          expected[1][i].alternative = changed;
        end else
          expected[1][i].data = changed;
        position++;
      end
      table_write(LEAF, leaf_address, word);
      stall_port(0, 0);
      stall_port(1, 0);
      wait_quiet("rewritten leaf");
      check_counters("rewritten leaf");
      check_free(SLOTS, DESCRIPTORS, "drain run, drained");
    endtask

    task run_bist();
      table_builder tables;
      logic [31:0] status;
      logic [63:0] word;
      real start;
      real finish;
      real cycles;

      watchdog_ns = now() + 6.0e6;
      tables = small_tables();

      // BIST from an idle running datapath. The start clears DP_RUN in the core cycle that takes
      // it, so ing_stall rises at that edge, and irq follows the run by an exact count.
      start_datapath("bist, idle");
      reg_write(R_IRQ_ENABLE, 1 << IRQ_BIST);
      if (ing_stall !== 1'b0)
        fail("ing_stall is high with the datapath idle and running");
      reg_write(R_BIST_CTRL, 1);
      start = last_bit_ns;
      $display("FIGURE bist_from_ns %0.1f", start);
      expect_reg(R_BIST_STATUS, 32'h7, 32'h1, "BIST_STATUS while running");
      expect_reg(R_STATUS, 32'h2, 32'h2, "STATUS.BIST_BUSY while running");
      while (irq !== 1'b1 && now() - start < 1.5 * BIST_CYCLES * core_period)
        #(10.0);
      finish = now();
      $display("FIGURE bist_to_ns %0.1f", finish);
      cycles = (finish - start) / core_period;
      note($sformatf("BIST done after %0.0f core cycles, %0d from the start to irq", cycles,
                     irq_rise_cycle - stall_rise_cycle));
      if (irq !== 1'b1)
        fail("BIST did not finish");
      else if (irq_rise_cycle - stall_rise_cycle != BIST_RUN_CYCLES)
        fail($sformatf("irq rose %0d core cycles after the BIST start, not %0d", irq_rise_cycle - stall_rise_cycle,
                       BIST_RUN_CYCLES));
      expect_reg(R_BIST_STATUS, 32'h01FF_0007, 32'h6, "BIST_STATUS after a clean run");
      expect_reg(R_STATUS, 32'h2, 32'h0, "STATUS.BIST_BUSY after the run");
      expect_reg(R_IRQ_STATUS, 32'h3F, 1 << IRQ_BIST, "IRQ_STATUS after BIST");
      reg_write(R_IRQ_STATUS, 1 << IRQ_BIST);

      // Tables loaded, traffic, then BIST in mid-traffic
      model.forget_tables();
      load_tables(tables);
      start_datapath("bist, before");
      framer_aggressive = 1;
      send_mixed(tables, 40);
      wait_ns(15000.0);
      reset_begins(1, 2'b11, 0);
      reg_write(R_BIST_CTRL, 1);
      start = last_bit_ns;
      abandon_cell();
      check_held(1, 2'b11, "BIST started in traffic");
      reg_write(R_TBL_ADDR, (VPDIR << 12) | 3);
      reg_write(R_TBL_DATA_HI, 32'h0);
      reg_write(R_TBL_DATA_LO, 32'h1234_0001);
      expect_reg(R_TBL_STATUS, 32'h2, 32'h2, "TBL_STATUS.refused for a write during BIST");
      expect_reg(R_TBL_DATA_LO, 32'hFFFF_FFFF, 32'h1234_0001, "TBL_DATA_LO after a refused write");
      expect_reg(R_TBL_ADDR, 32'h73FF, (VPDIR << 12) | 3, "TBL_ADDR after a refused write");
      reg_write(R_CTRL, DP_RUN | EGB_RST);
      expect_reg(R_CTRL, 32'hF, EGB_RST, "CTRL after writing DP_RUN during BIST");
      reg_write(R_CTRL, 0);
      reg_write(R_TBL_ADDR, 32'h8000_0000 | (LEAF << 12) | 3);
      expect_reg(R_TBL_STATUS, 32'h2, 32'h2, "TBL_STATUS.refused for a read during BIST");
      reg_write(R_BIST_CTRL, 1);
      send_mixed(tables, 10);
      wait_ns(150000.0);
      check_held(1, 2'b11, "BIST in progress");
      expect_reg(R_BIST_STATUS, 32'h1, 32'h1, "BIST_STATUS in mid-run");
      while (irq !== 1'b1 && now() - start < 1.5 * BIST_CYCLES * core_period)
        #(10.0);
      cycles = (now() - start) / core_period;
      if (cycles > BIST_CYCLES + 2000)
        fail($sformatf("a second start lengthened BIST to %0.0f core cycles", cycles));
      expect_reg(R_BIST_STATUS, 32'h01FF_0007, 32'h6, "BIST_STATUS after a run in traffic");
      expect_reg(R_CTRL, 32'h1, 32'h0, "CTRL.DP_RUN after BIST");
      check_free(0, 0, "datapath held after BIST");
      check_held(1, 2'b11, "after BIST");
      reg_write(R_IRQ_STATUS, 32'h3F);

      // Tables reloaded, traffic resumed
      model.forget_tables();
      pointer = -1;
      data_hi_known = 0;
      load_tables(tables);
      bulk_spi(1);
      verify_tables(tables, 3);
      bulk_spi(0);
      reset_ends(1);
      start_datapath("bist, after");
      send_mixed(tables, 40);
      wait_quiet("after BIST");
      check_counters("after BIST");
      check_free(SLOTS, DESCRIPTORS, "after BIST, drained");
    endtask

    // One soft reset held for a while in traffic, with the outputs checked while it lasts
    task soft_reset(logic [31:0] bits, bit ingress, bit [1:0] ports, table_builder tables, string what);
      send_mixed(tables, 30);
      wait_ns(8000.0 + $urandom_range(700, 0));
      reset_begins(ingress, ports, 0);
      reg_write(R_CTRL, bits);
      if (ingress)
        abandon_cell();
      check_held(ingress, ports, what);
      egress_silent = ports;
      wait_ns(6000.0);
      check_held(ingress, ports, what);
      if (bits[0] == 1'b0) begin
        check_free(0, 0, what);
        expect_reg(R_STATUS, 32'h1, 32'h0, {what, ": STATUS.DP_READY"});
      end
      egress_silent = 0;
      reset_ends(ingress);
      reg_write(R_CTRL, DP_RUN);
      for (int port = 0; port < 2; port++)
        if (ports[port] && !ingress)
          fork
            automatic int p = port;
            close_egress_window(p, 300.0);
          join_none
      if (!bits[0])
        wait_until_ready(what);
      send_mixed(tables, 20);
      wait_quiet(what);
      check_counters(what);
      check_free(SLOTS, DESCRIPTORS, {what, ", drained"});
    endtask

    task run_resets();
      table_builder tables;

      watchdog_ns = now() + 6.0e6;
      tables = small_tables();
      load_tables(tables);
      start_datapath("resets");
      framer_aggressive = 1;

      soft_reset(DP_RUN | ING_RST, 1, 2'b00, tables, "ingress soft reset");
      soft_reset(DP_RUN | EGA_RST, 0, 2'b01, tables, "egress A soft reset");
      soft_reset(DP_RUN | EGB_RST, 0, 2'b10, tables, "egress B soft reset");
      soft_reset(0, 1, 2'b11, tables, "datapath reset");

      // rst_n in traffic, then the first frame at once
      send_mixed(tables, 30);
      wait_ns(9000.0);
      chip_reset(400.0, "rst_n in traffic");
      expect_reg(R_SCRATCH, 32'hFFFF_FFFF, 0, "first frame after rst_n in traffic");
      expect_reg(R_CTRL, 32'hF, 0, "CTRL after rst_n");
      for (int i = 0; i < COUNTERS; i++)
        expect_reg(R_COUNTERS + i, 32'hFFFF_FFFF, 0, "counter after rst_n");
      check_free(0, 0, "after rst_n");
      check_held(1, 2'b11, "after rst_n, datapath held");
      load_tables(tables);
      start_datapath("after rst_n");
      send_mixed(tables, 20);
      wait_quiet("after rst_n");
      check_counters("after rst_n");
      check_free(SLOTS, DESCRIPTORS, "after rst_n, drained");
    endtask

    // Resets at their shortest, alone and together, released at a new phase of the cell each time
    task run_sweep();
      table_builder tables;

      watchdog_ns = now() + 8.0e6;
      tables = small_tables();
      load_tables(tables);
      start_datapath("sweep");
      framer_aggressive = 1;
      for (int step = 0; step < 7 * 6; step++)
        sweep_step(tables, step / 6, step % 6);
    endtask

    task wait_for_cell_start();
      @(posedge ing_clk);
      while (tx_position != 1)
        @(posedge ing_clk);
    endtask

    // Kinds: 0 rst_n, 1 DP_RUN, 2 ING_RST, 3 EGA_RST, 4 EGB_RST, 5 all soft resets, 6 rst_n over them
    task sweep_step(table_builder tables, int kind, int phase);
      logic [31:0] bits;
      bit ingress;
      bit [1:0] ports;
      real offset;
      string what;

      offset = phase * (53 * ing_period / 6.0 + ing_period / 7.0 + core_period / 5.0);
      what = $sformatf("shortest reset %0d at phase %0d", kind, phase);
      send_mixed(tables, 12);
      wait_ns(2000.0);
      wait_for_cell_start();
      wait_ns(offset);
      if (kind == 0 || kind == 6) begin
        if (kind == 6) begin
          reset_begins(1, 2'b11, 0);
          reg_write(R_CTRL, ING_RST | EGA_RST | EGB_RST);
        end
        chip_reset(100.0, what);
        load_tables(tables);
        start_datapath(what);
      end else begin
        bits = kind == 1 ? 0 : kind == 2 ? DP_RUN | ING_RST : kind == 3 ? DP_RUN | EGA_RST
             : kind == 4 ? DP_RUN | EGB_RST : ING_RST | EGA_RST | EGB_RST;
        ingress = kind == 1 || kind == 2 || kind == 5;
        ports = kind == 3 ? 2'b01 : kind == 4 ? 2'b10 : kind == 2 ? 2'b00 : 2'b11;
        reset_begins(ingress, ports, 0);
        reg_write(R_CTRL, bits);
        if (ingress)
          abandon_cell();
        reset_ends(ingress);
        reg_write(R_CTRL, DP_RUN);
        for (int port = 0; port < 2; port++)
          if (ports[port] && !ingress)
            fork
              automatic int p = port;
              close_egress_window(p, 300.0);
            join_none
        if (!bits[0])
          wait_until_ready(what);
      end
      send_mixed(tables, 6);
      wait_quiet(what);
      bulk_spi(1);
      check_counters(what);
      check_free(SLOTS, DESCRIPTORS, what);
      bulk_spi(0);
    endtask

    // Table reads by the host in line-rate traffic, of words that no cell uses. The last edge of
    // each request is placed a step of a sweep after the start of a cell, so that over the run
    // the host meets the lookup's read of every table in the cycle before, at and after it.
    // Each word differs from every word that the traffic uses and turns a lookup that reads it
    // into a miss or a wrong copy.
    function logic [31:0] probe_word(int index);
      return index < 3 ? 32'h0 : 32'h8000_0000;
    endfunction

    task host_read_step(int index, int number, int address, real offset);
      logic [31:0] low_word;
      align_after_cell = offset;
      reg_write(R_TBL_ADDR, 32'h8000_0000 | (number << 12) | address);
      align_after_cell = -1.0;
      reg_read(R_TBL_DATA_LO, low_word);
      if (low_word !== probe_word(index))
        fail($sformatf("table %0d word %0d reads %08x in traffic, written %08x (request %0.1f ns after a cell start)",
                       number, address, low_word, probe_word(index), offset));
    endtask

    // A read is carried out once its address byte is complete, so it cannot count a cell whose
    // first byte reaches the pins later
    task timed_count_read(int unsigned first_id, logic [31:0] base);
      logic [31:0] value;
      int latest;
      int earliest;
      reg_read(R_COUNTERS + CNT_CELLS, value);
      latest = 0;
      earliest = 0;
      for (int unsigned id = first_id; id < next_id; id++)
        if (cell_soc_ns.exists(id)) begin
          if (cell_soc_ns[id] <= address_edge_ns + 50.0)
            latest++;
          if (cell_soc_ns[id] <= address_edge_ns - 3000.0)
            earliest++;
        end
      if (value > base + latest || value < base + earliest)
        fail($sformatf("CNT_CELLS reads %0d, expected %0d to %0d from the cells begun when its address byte ended",
                       value, base + earliest, base + latest));
    endtask

    task run_tables();
      table_builder tables;
      int numbers [6] = '{VPDIR, VPCTX, VCDIR, VCCTX, VCCTX, LEAF};
      int addresses [6] = '{200, 400, 450, 900, 901, 100};
      logic [31:0] base;
      int unsigned first;

      watchdog_ns = now() + 3.0e6;
      tables = dual_tables(8);
      load_tables(tables);
      bulk_spi(1);
      foreach (numbers[i])
        table_write(numbers[i], addresses[i], {32'h0, probe_word(i)});
      bulk_spi(0);
      start_datapath("tables");
      framer_aggressive = 1;
      reg_read(R_COUNTERS + CNT_CELLS, base);
      first = next_id;
      for (int i = 0; i < 1000; i++)
        send_to(tables, tables.connections[$urandom_range(7, 0)]);
      wait_ns(3000.0);

      for (int i = 0; i < 8; i++)
        timed_count_read(first, base);

      bulk_spi(1);
      // Each table steps by 4.8 ns, less than a core cycle, over a window that holds the lookup's
      // reads of a cell with several cycles to spare on both sides
      for (int step = 0; step < 204; step++)
        host_read_step(step % 6, numbers[step % 6], addresses[step % 6], 40.0 + 0.8 * step);
      bulk_spi(0);
      pointer = -1;
      if (framer_idle())
        fail("tables: the traffic ended before the table reads did");
      wait_quiet("tables");
      check_counters("tables");
      check_free(SLOTS, DESCRIPTORS, "tables, drained");
    endtask

    function int copies_due_on(int port);
      int count;
      count = 0;
      for (int q = 4 * port; q < 4 * port + 4; q++)
        foreach (expected[q][i])
          if (!expected[q][i].optional)
            count++;
      return count;
    endfunction

    // One held cell and one cell through the other port, whose slot is free again once its
    // copies have left, so that the next pair takes the slots one higher
    task slot_step(int held_port, connection held, connection through, table_builder tables, int index);
      send_to(tables, held);
      send_to(tables, through, 16'(index));
      while (!framer_idle() || copies_due_on(1 - held_port) > 0)
        #(50.0);
    endtask

    // A stalled port holds a growing number of cells while cells to the other, idle port are
    // sent at once, so that each slot in turn is read while it is being written
    task slot_sweep(int held_port, connection held, connection through [$], table_builder tables);
      string what;
      what = $sformatf("slots behind a stall of egress %s", held_port ? "B" : "A");
      stall_port(held_port, 1);
      for (int i = 0; i < SLOTS - 6; i++)
        slot_step(held_port, held, through[i % through.size()], tables, i);
      wait_ns(5000.0);
      expect_reg(R_FREE_SLOTS, 32'hFFFF_FFFF, 6, {what, ": FREE_SLOTS"});
      stall_port(held_port, 0);
      wait_quiet(what);
      check_counters(what);
      check_free(SLOTS, DESCRIPTORS, {what, ", drained"});
    endtask

    task run_slots();
      table_builder tables;
      connection held_a;
      connection held_b;
      connection far;
      connection item;
      connection through_a [$];
      connection through_b [$];

      watchdog_ns = now() + 3.0e6;
      tables = new();
      held_a = new(1, 12'd50, 16'd41, 0, 1);
      held_a.add_target(3'd1, 12'd501, 16'd410);
      tables.add(held_a);
      held_b = new(0, 12'd50, 16'd40, 0, 1);
      held_b.add_target(3'd5, 12'd500, 16'd400);
      tables.add(held_b);
      item = new(2, 12'd51, 16'd42, 0, 1);
      item.add_target(3'd0, 12'd510, 16'd420);
      through_a.push_back(item);
      item = new(3, 12'd51, 16'd43, 0, 0);
      item.add_target(3'd2, 12'd511, 16'd430);
      item.add_target(3'd3, 12'd512, 16'd431);
      through_a.push_back(item);
      item = new(0, 12'd52, 16'd0, 1, 1);
      item.add_target(3'd0, 12'd520, 16'd0);
      through_a.push_back(item);
      item = new(2, 12'd53, 16'd44, 0, 1);
      item.add_target(3'd4, 12'd530, 16'd440);
      through_b.push_back(item);
      item = new(3, 12'd53, 16'd45, 0, 0);
      item.add_target(3'd6, 12'd531, 16'd450);
      item.add_target(3'd7, 12'd532, 16'd451);
      through_b.push_back(item);
      item = new(1, 12'd54, 16'd0, 1, 0);
      item.add_target(3'd5, 12'd540, 16'd0);
      item.add_target(3'd6, 12'd541, 16'd0);
      through_b.push_back(item);
      far = new(2, 12'd55, 16'd4000, 0, 1);
      far.add_target(3'd0, 12'd550, 16'd5500);
      tables.add(far);
      foreach (through_a[i])
        tables.add(through_a[i]);
      foreach (through_b[i])
        tables.add(through_b[i]);
      tables.build();
      load_tables(tables);
      start_datapath("slots");
      framer_aggressive = 1;

      slot_sweep(1, held_b, through_a, tables);
      slot_sweep(0, held_a, through_b, tables);

      // A slow ingress clock spreads the header bytes over many core cycles, so that the lookup
      // has to wait for the third and fourth byte and issue its reads again. The period is no
      // whole number of core cycles, so the bytes' spacing varies, and a cell with a VCI far out
      // of the next cell's directory range goes first, so a stale header byte would miss.
      ing_period = 4.5 * 12.86;
      for (int i = 0; i < 24; i++)
        send_to(tables, i % 3 == 0 ? far : i % 3 == 1 ? through_a[i / 3 % 3] : through_b[i / 3 % 3], 16'(i));
      wait_quiet("slow ingress clock");
      ing_period = 12.86;
      check_counters("slow ingress clock");
      check_free(SLOTS, DESCRIPTORS, "slow ingress clock, drained");
    endtask

    // Stall raised at a fraction of a cycle after the given byte of a copy
    task stall_at_byte(int port, int byte_number);
      real delay;
      while (rx_position_event[port] != byte_number)
        @(negedge egr_clk);
      delay = byte_number * 1.7 + port * 3.1;
      #(delay - $floor(delay / egr_period) * egr_period);
      stall_port(port, 1);
      repeat (3 + (byte_number * 7) % 29)
        @(posedge egr_clk);
      stall_port(port, 0);
    endtask

    task run_stall();
      table_builder tables;
      connection dual;
      connection to_a;
      connection to_b;
      tx_cell cut;
      int target;

      watchdog_ns = now() + 6.0e6;
      tables = new();
      dual = new(0, 12'd300, 16'd7, 0, 0);
      dual.add_target(3'd1, 12'd301, 16'd71);
      dual.add_target(3'd6, 12'd302, 16'd72);
      tables.add(dual);
      to_a = new(1, 12'd300, 16'd8, 0, 1);
      to_a.add_target(3'd3, 12'd303, 16'd73);
      tables.add(to_a);
      to_b = new(2, 12'd300, 16'd9, 0, 1);
      to_b.add_target(3'd4, 12'd304, 16'd74);
      tables.add(to_b);
      tables.build();
      load_tables(tables);
      start_datapath("stall");
      framer_aggressive = 1;
      check_gaps = core_period <= 8.58;

      // A stall at every byte of a copy, on both ports at once
      for (int i = 0; i < 130; i++)
        send_to(tables, i % 3 == 0 ? dual : i % 3 == 1 ? to_a : to_b);
      for (int position = 0; position < 53; position++)
        fork
          stall_at_byte(0, position);
          stall_at_byte(1, position);
        join
      note($sformatf("at most %0d bytes after a stall, resumed within %0d edges", max_bytes_after_stall,
                     max_resume_edges));
      wait_quiet("stall at every byte");
      check_counters("stall at every byte");

      // A stall of an idle port, then a long one that stops ingress
      stall_port(0, 1);
      stall_port(1, 1);
      wait_ns(1000.0);
      for (int i = 0; i < SLOTS; i++)
        send_to(tables, i % 3 == 0 ? dual : i % 3 == 1 ? to_a : to_b);
      wait_ns(120000.0);
      if (ing_stall !== 1'b1)
        fail("ing_stall is low with both ports stalled and the buffer full");
      note($sformatf("%0d bytes offered while ing_stall was high were ignored", bytes_ignored));
      stall_port(0, 0);
      stall_port(1, 0);
      wait_quiet("long stall");
      check_counters("long stall");
      check_free(SLOTS, DESCRIPTORS, "long stall, drained");

      // Ingress soft reset in mid-cell with copies queued on both ports
      stall_port(0, 1);
      stall_port(1, 1);
      for (int i = 0; i < 6; i++)
        send_to(tables, dual);
      cut = cell_of(tables, dual);
      cut.length = 30;
      cut.check_list = 0;
      send(cut);
      target = cells_done + 7;
      while (cells_done < target)
        @(posedge ing_clk);
      framer_hold = 1;
      wait_ns(2000.0);
      ingress_window = 1;
      reg_write(R_CTRL, DP_RUN | ING_RST);
      check_held(1, 2'b00, "ingress soft reset in mid-cell");
      reg_write(R_CTRL, DP_RUN);
      reopen_armed = 1;
      send_to(tables, to_a);
      send_to(tables, to_b);
      framer_hold = 0;
      wait_ns(3000.0);
      stall_port(0, 0);
      stall_port(1, 0);
      wait_quiet("ingress soft reset in mid-cell");
      check_counters("ingress soft reset in mid-cell");
      check_free(SLOTS, DESCRIPTORS, "ingress soft reset in mid-cell, drained");
    endtask

    // DIRECTORY WORD CHANGED UNDER TRAFFIC

    // Two sets of connections must not share a context, directory or leaf word
    function void check_apart(table_builder one, table_builder other, string what);
      bit [63:0] words [int];
      for (int number = VPCTX; number <= LEAF; number++) begin
        words = one.words[number];
        foreach (words[address])
          if (other.words[number].exists(address))
            $fatal(1, "bench: %s share word %0d of table %0d", what, address, number);
      end
    endfunction

    // Contexts, directories and leaves first, then the VP directory words that lead to them
    task install(table_builder tables, bit with_directory);
      int numbers[$];
      int addresses[$];
      table_list(tables, numbers, addresses);
      foreach (numbers[i])
        if (numbers[i] != VPDIR)
          table_write(numbers[i], addresses[i], tables.words[numbers[i]][addresses[i]]);
      foreach (numbers[i])
        if (numbers[i] == VPDIR && with_directory)
          table_write(numbers[i], addresses[i], tables.words[numbers[i]][addresses[i]]);
    endtask

    // The VP directory word written in traffic. A lookup reads it whole, before or after the
    // write, and the write lands within 64 core cycles of the frame's last bit.
    task change_directory(table_builder tables, int address);
      tables_before = model.tables_now();
      change_state = 1;
      table_write(VPDIR, address, tables.words[VPDIR][address]);
      change_from_ns = last_bit_ns - 400.0;
      change_to_ns = last_bit_ns + 64 * core_period + 50.0;
      change_state = 2;
    endtask

    function void send_all(table_builder tables, int repeats, bit check);
      for (int r = 0; r < repeats; r++)
        foreach (tables.connections[i]) begin
          send_to(tables, tables.connections[i], 16'(r));
          tx_queue[$].check_list = check;
        end
    endfunction

    task run_dir_update();
      table_builder background;
      table_builder old_layout;
      table_builder new_layout;
      table_builder reused;
      connection item;
      connection kept [$];
      int unsigned old_ids[$];
      int directory;
      real drain_done_ns;
      logic [31:0] status;

      watchdog_ns = now() + 3.0e6;

      // One copy on each port for the traffic around the change
      background = new();
      for (int i = 0; i < 4; i++) begin
        item = new(i, 12'(16 + i), 16'(100 + i), 0, 0);
        item.add_target(3'(i), 12'(200 + i), 16'(1000 + i));
        item.add_target(3'(4 + (i + 1) % 4), 12'(300 + i), 16'(2000 + i));
        background.add(item);
      end
      background.build();

      // VP directory word {1, 5}: VPIs 163, 167 and 172, contexts from 100
      old_layout = new();
      old_layout.vpctx_start = 100;
      old_layout.vcdir_start = 100;
      old_layout.vcctx_start = 100;
      old_layout.leaf_start = 50;
      item = new(1, 12'd163, 16'd40, 0, 1);
      item.add_target(3'd0, 12'd630, 16'd6340);
      old_layout.add(item);
      item = new(1, 12'd163, 16'd41, 0, 0);
      item.add_target(3'd1, 12'd631, 16'd6341);
      item.add_target(3'd5, 12'd632, 16'd6342);
      old_layout.add(item);
      item = new(1, 12'd167, 16'd0, 1, 1);
      item.add_target(3'd6, 12'd670, 16'd0);
      old_layout.add(item);
      item = new(1, 12'd172, 16'd0, 1, 0);
      item.add_target(3'd2, 12'd720, 16'd0);
      item.add_target(3'd7, 12'd721, 16'd0);
      old_layout.add(item);
      old_layout.build();

      // The same word with VPI 161 added and 172 removed, its contexts from 200, every
      // translation new, and VCI 45 added under VPI 163
      new_layout = new();
      new_layout.vpctx_start = 200;
      new_layout.vcdir_start = 200;
      new_layout.vcctx_start = 200;
      new_layout.leaf_start = 60;
      item = new(1, 12'd161, 16'd0, 1, 1);
      item.add_target(3'd4, 12'd610, 16'd0);
      new_layout.add(item);
      item = new(1, 12'd163, 16'd40, 0, 1);
      item.add_target(3'd0, 12'd1630, 16'd16340);
      new_layout.add(item);
      kept.push_back(item);
      item = new(1, 12'd163, 16'd41, 0, 0);
      item.add_target(3'd1, 12'd1631, 16'd16341);
      item.add_target(3'd5, 12'd1632, 16'd16342);
      new_layout.add(item);
      kept.push_back(item);
      item = new(1, 12'd163, 16'd45, 0, 1);
      item.add_target(3'd3, 12'd1635, 16'd16345);
      new_layout.add(item);
      item = new(1, 12'd167, 16'd0, 1, 1);
      item.add_target(3'd6, 12'd1670, 16'd0);
      new_layout.add(item);
      kept.push_back(item);
      new_layout.build();

      // The old layout's words taken over by VP directory word {2, 9} once the drain is done
      reused = new();
      reused.vpctx_start = 100;
      reused.vcdir_start = 100;
      reused.vcctx_start = 100;
      reused.leaf_start = 50;
      item = new(2, 12'd290, 16'd0, 1, 1);
      item.add_target(3'd7, 12'd2900, 16'd0);
      reused.add(item);
      item = new(2, 12'd291, 16'd77, 0, 0);
      item.add_target(3'd2, 12'd2910, 16'd2911);
      item.add_target(3'd4, 12'd2912, 16'd2913);
      reused.add(item);
      reused.build();

      check_apart(background, old_layout, "the background and the old layout");
      check_apart(background, new_layout, "the background and the new layout");
      check_apart(old_layout, new_layout, "the old and the new layout");
      check_apart(background, reused, "the background and the reused words");
      check_apart(new_layout, reused, "the new layout and the reused words");
      directory = {2'd1, 7'd5};
      load_tables(background);
      load_tables(old_layout);
      start_datapath("dir_update");
      reg_write(R_IRQ_ENABLE, 1 << IRQ_DRAIN);
      framer_aggressive = 1;

      // The old layout, with VPI 161 missing
      send_all(old_layout, 2, 1);
      send_miss(1, 12'd161, 16'd0);
      wait_quiet("dir_update, old layout");

      // Old copies wait behind a stall of egress A while the word changes in traffic
      stall_port(0, 1);
      send_all(background, 2, 1);
      for (int i = 0; i < 6; i++)
        send_all(old_layout, 1, 1);
      while (!framer_idle())
        @(posedge ing_clk);
      foreach (expected[0][i])
        old_ids.push_back(expected[0][i].cell_id);
      foreach (expected[1][i])
        old_ids.push_back(expected[1][i].cell_id);
      bulk_spi(1);
      install(new_layout, 0);
      bulk_spi(0);
      for (int i = 0; i < 10; i++) begin
        foreach (kept[k]) begin
          send_to(new_layout, kept[k], 16'(i));
          tx_queue[$].check_list = 0;
        end
        send_to(background, background.connections[i % 4]);
      end
      change_directory(new_layout, directory);
      while (now() < change_to_ns)
        @(posedge ing_clk);

      // The new layout at once, before the drain: VPIs 161 and VCI 45 found, VPI 172 missing
      send_all(new_layout, 2, 1);
      send_miss(1, 12'd172, 16'd0);
      while (!framer_idle())
        @(posedge ing_clk);
      reg_write(R_DRAIN, 1);
      send_all(background, 1, 1);
      reg_read(R_STATUS, status);
      if (status[2] !== 1'b0)
        fail("dir_update: STATUS.DRAIN_DONE while copies of the old layout wait behind a stall");
      stall_port(0, 0);
      wait_for_irq("the drain after the change", 200000.0);
      drain_done_ns = irq_rise_ns;
      check_drain_sent(0, old_ids, drain_done_ns);
      change_state = 0;

      // The old layout's words reused for another directory word
      bulk_spi(1);
      install(reused, 1);
      bulk_spi(0);
      send_all(reused, 3, 1);
      send_all(new_layout, 1, 1);
      wait_quiet("dir_update, reused words");
      check_counters("dir_update");
      check_free(SLOTS, DESCRIPTORS, "dir_update, drained");
    endtask

    // TEST MODE

    // Every domain on core_clk at the scan clock's period, the bench's ingress and egress edges with it
    task enter_test_mode(bit on);
      forwarded_check = 0;
      @(negedge core_clk);
      clocks_follow_core = on;
      core_period = on ? 40.0 : nominal_period;
      ing_period = on ? 40.0 : 12.86;
      egr_period = on ? 40.0 : 12.86;
      test_mode_request = on;
      -> pins_requested;
      repeat (4)
        @(negedge core_clk);
      forwarded_check = 1;
    endtask

    // rst_n low for the given time, released at a falling edge of core_clk. In test mode the SPI
    // domain runs on core_clk and chip select is held off, so the one frame after the release
    // shifts in a bit at each rising edge from the first.
    task test_mode_reset(real low_ns, int bits, logic [47:0] outgoing, string what);
      reset_begins(1, 2'b11, 1);
      drive_reset(0);
      abandon_cell();
      #(low_ns / 2.0);
      check_outputs_held(what);
      #(low_ns / 2.0);
      check_outputs_held(what);
      @(negedge core_clk);
      reset_ends(1);
      drive_spi(0, 1, bits > 0 ? outgoing[bits - 1] : 1'b0);
      drive_reset(1);
      for (int i = 1; i < bits; i++) begin
        @(negedge core_clk);
        drive_spi(0, 1, outgoing[bits - 1 - i]);
      end
      @(negedge core_clk);
      drive_spi(0, 1, 1'b0);
    endtask

    // Ingress opens by itself once the datapath has built its free list
    task wait_for_opening(string what);
      real start;
      start = now();
      while (ing_stall !== 1'b0 && now() - start < 800 * core_period)
        @(negedge core_clk);
      if (ing_stall !== 1'b0)
        fail($sformatf("%s: ing_stall still high %0d core cycles after rst_n", what, 800));
    endtask

    task run_test_mode();
      table_builder tables;
      connection dual;
      connection to_a;
      connection to_b;
      tx_cell stuck;

      watchdog_ns = now() + 2.0e6;
      tables = new();
      dual = new(0, 12'd90, 16'd300, 0, 0);
      dual.add_target(3'd1, 12'd91, 16'd310);
      dual.add_target(3'd6, 12'd92, 16'd320);
      tables.add(dual);
      to_a = new(1, 12'd90, 16'd301, 0, 1);
      to_a.add_target(3'd3, 12'd93, 16'd330);
      tables.add(to_a);
      to_b = new(2, 12'd95, 16'd0, 1, 1);
      to_b.add_target(3'd5, 12'd94, 16'd0);
      tables.add(to_b);
      tables.build();
      load_tables(tables);
      enter_test_mode(1);
      framer_aggressive = 1;

      // CTRL reads 0 after rst_n, and DP_RUN = 0 does not hold the datapath. Both ports send,
      // with the scan outputs on ega_data.
      test_mode_reset(100.0, 48, 48'hFFFF_FFFF_FFFF, "rst_n in test mode");
      wait_for_opening("test mode, CTRL 0");
      ega_data_scan = 1;
      for (int i = 0; i < 4; i++) begin
        send_to(tables, dual);
        send_to(tables, to_a);
        send_to(tables, to_b);
      end
      while (!framer_idle())
        @(negedge core_clk);

      // rst_n in mid-copy clears every domain at once. The frame after it sets ING_RST, which
      // keeps the cell writer from taking any cell while the ingress port itself runs, so the
      // framer is stalled only once the FIFO fills.
      while (egb_valid !== 1'b1)
        @(negedge core_clk);
      repeat (20)
        @(negedge core_clk);
      test_mode_reset(100.0, 48, {8'h00, 8'(R_CTRL), ING_RST}, "rst_n in mid-copy in test mode");
      wait_for_opening("test mode, ING_RST");
      egress_silent = 2'b11;
      stuck = cell_of(tables, dual);
      send(stuck);
      while (ing_stall !== 1'b1 && stuck.done_ns == 0.0)
        @(negedge core_clk);
      if (ing_stall !== 1'b1 || stuck.done_ns != 0.0)
        fail($sformatf("test mode, ING_RST: ing_stall %b with %0d bytes of a cell sent", ing_stall, tx_position));
      repeat (300)
        @(negedge core_clk);
      if (ing_stall !== 1'b1)
        fail("test mode, ING_RST: ing_stall fell with no cell taken");
      egress_silent = 2'b00;

      // EGA_RST alone: reader A discards every copy to its port, while B sends its copies
      test_mode_reset(100.0, 48, {8'h00, 8'(R_CTRL), EGA_RST}, "rst_n with a cell held in test mode");
      wait_for_opening("test mode, EGA_RST");
      model.discarding = 2'b01;
      egress_silent = 2'b01;
      for (int i = 0; i < 4; i++) begin
        send_to(tables, dual);
        send_to(tables, to_a);
        send_to(tables, to_b);
      end
      wait_quiet("test mode, EGA_RST");
      egress_silent = 2'b00;
      model.discarding = 2'b00;
      ega_data_scan = 0;

      // Back in functional mode the registers and counters show what the test mode did
      enter_test_mode(0);
      pointer = -1;
      data_hi_known = 0;
      expect_reg(R_CTRL, 32'hF, EGA_RST, "CTRL written in test mode");
      check_counters("test mode");
      reg_write(R_CTRL, DP_RUN);
      wait_until_ready("after test mode");
      send_to(tables, dual);
      wait_quiet("after test mode");
      check_counters("after test mode");
    endtask

    // STALL LIMIT

    // Ingress edges at exactly 1.5 core periods, each second one the given fraction of a core
    // period after a core edge. At 0 they coincide, so every synchronizer samples the older value.
    task align_ingress(real fraction);
      real first;
      real actual;
      real core_edge;
      real ing_edge;
      real shift;
      @(posedge core_clk);
      first = now();
      @(posedge core_clk);
      core_edge = now();
      actual = core_edge - first;
      ing_period = 1.5 * actual;
      @(posedge ing_clk);
      ing_edge = now();
      shift = core_edge + fraction * actual - ing_edge - ing_period;
      shift = shift - $floor(shift / actual) * actual;
      ing_shift_ns = $floor(shift * 1000.0 + 0.5) / 1000.0;
      repeat (3)
        @(posedge ing_clk);
    endtask

    // Back-to-back cells at line rate bring the ingress FIFO to its stall threshold, and a long
    // leaf list then holds the next header, so ingress stalls through the walk while the framer
    // sends at every edge it may.
    task stall_limit_step(table_builder tables, connection long_list, real fraction);
      string what;
      what = $sformatf("ingress edges %0.4f core periods after core edges", fraction);
      align_ingress(fraction);

      stall_edges_seen = 0;
      for (int i = 0; i < 16; i++)
        send_to(tables, tables.connections[i % 4]);
      while (!framer_idle())
        @(posedge ing_clk);
      if (stall_edges_seen != 0)
        fail($sformatf("%s: ing_stall high at %0d edges of line-rate traffic with one copy per port", what,
                       stall_edges_seen));

      stall_edges_seen = 0;
      for (int i = 0; i < 8; i++)
        send_to(tables, tables.connections[i % 4]);
      for (int i = 0; i < 3; i++) begin
        send_to(tables, long_list);
        send_to(tables, tables.connections[i]);
        send_to(tables, tables.connections[3 - i]);
      end
      while (!framer_idle())
        @(posedge ing_clk);
      if (stall_edges_seen == 0)
        fail($sformatf("%s: the walks never stalled ingress", what));
      note($sformatf("%s: ing_stall high at %0d edges, %0d bytes ignored so far", what, stall_edges_seen,
                     bytes_ignored));
      wait_quiet(what);
      check_counters(what);
      check_free(SLOTS, DESCRIPTORS, what);
    endtask

    task run_stall_limit();
      table_builder tables;
      connection long_list;

      watchdog_ns = now() + 2.0e6;
      tables = new();
      for (int i = 0; i < 4; i++) begin
        long_list = new(i, 12'(40 + i), 16'(400 + i), 0, 0);
        long_list.add_target(3'(i), 12'(410 + i), 16'(4100 + i));
        long_list.add_target(3'(4 + (i + 2) % 4), 12'(420 + i), 16'(4200 + i));
        tables.add(long_list);
      end
      long_list = new(1, 12'd44, 16'd444, 0, 0);
      for (int i = 0; i < 40; i++)
        long_list.add_target(3'(i % 8), 12'(500 + i), 16'(5000 + i));
      tables.add(long_list);
      tables.build();
      load_tables(tables);
      start_datapath("stall limit");
      framer_aggressive = 1;

      // Exactly the nominal ratio, at phases over half a core period, after which they repeat
      stall_limit_step(tables, long_list, 0.0);
      stall_limit_step(tables, long_list, 0.0625);
      stall_limit_step(tables, long_list, 0.125);
      stall_limit_step(tables, long_list, 0.25);
      stall_limit_step(tables, long_list, 0.375);
      ing_period = 12.86;
    endtask

  endclass

  bench_steps steps = new();

  // MAIN
  // A run names one step, or two joined by a comma that follow each other from their own power-on
  task run_step(string name);
    case (name)
      "workload": steps.run_workload();
      "spi": steps.run_spi();
      "mix": steps.run_mix();
      "full": steps.run_full();
      "drain": steps.run_drain();
      "dir_update": steps.run_dir_update();
      "bist": steps.run_bist();
      "resets": steps.run_resets();
      "sweep": steps.run_sweep();
      "stall": steps.run_stall();
      "stall_limit": steps.run_stall_limit();
      "tables": steps.run_tables();
      "slots": steps.run_slots();
      "test_mode": steps.run_test_mode();
      default: fail($sformatf("no run named %s", name));
    endcase
    if (errors > 0)
      finish_fail();
  endtask

  initial begin : main
    real reset_ns;
    string first;
    string second;
    int comma;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    comma = -1;
    for (int i = 0; i < test_name.len(); i++)
      if (test_name[i] == ",")
        comma = i;
    first = comma < 0 ? test_name : test_name.substr(0, comma - 1);
    second = comma < 0 ? "" : test_name.substr(comma + 1, test_name.len() - 1);
    reset_ns = test_name == "sweep" ? 100.0 : 200.0;
    note($sformatf("run %s, core clock %0.3f ns", test_name, core_period));
    #(1.0);
    steps.power_on(reset_ns);
    run_step(first);
    if (second != "") begin
      steps.restart(second);
      run_step(second);
    end
    note($sformatf("%0d cells, %0d and %0d whole copies, %0d SPI frames", cells_done, copies_whole[0],
                   copies_whole[1], frames));
    $display("BENCH PASS");
    $finish;
  end

endmodule
