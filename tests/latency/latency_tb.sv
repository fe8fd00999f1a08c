`timescale 1ns/1ps
// Header-to-descriptor latency of each kind of connection, measured inside the core.
module latency_tb;
  import xlt_model::*;
  import xlt_tables::*;

  localparam int R_CTRL = 8'h01;
  localparam int R_STATUS = 8'h02;
  localparam int R_TBL_ADDR = 8'h05;
  localparam int R_TBL_DATA_LO = 8'h06;
  localparam int R_TBL_DATA_HI = 8'h07;
  localparam int KINDS = 4;
  localparam int SAMPLES = 4;

  string kind_names [KINDS] = '{"vp_inline", "vp_list", "vc_inline", "vc_list"};
  int limit = 12;
  int errors = 0;

  // Values that a waiting loop writes are module variables, since Verilator 5.046 can lose a
  // local one written that way.
  int worst [KINDS] = '{-1, -1, -1, -1};
  logic [55:0] received = 0;
  logic [31:0] status = 0;

  // CLOCKS
  logic core_clk = 0;
  logic ing_clk = 0;
  logic egr_clk = 0;
  longint cycle = 0;

  initial begin
    #0.7;
    forever begin
      core_clk = 1;
      #4.2865;
      core_clk = 0;
      #4.2865;
    end
  end

  initial begin
    #1.9;
    forever begin
      ing_clk = 1;
      #6.43;
      ing_clk = 0;
      #6.43;
    end
  end

  initial begin
    #4.3;
    forever begin
      egr_clk = 1;
      #6.43;
      egr_clk = 0;
      #6.43;
    end
  end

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
  logic spi_sclk = 0;
  logic spi_cs_n = 0;
  logic spi_mosi = 0;
  wire spi_miso;
  logic rst_n = 1;
  wire irq;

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
    .ega_stall(1'b0),
    .egb_clk(egb_clk),
    .egb_data(egb_data),
    .egb_soc(egb_soc),
    .egb_tag(egb_tag),
    .egb_valid(egb_valid),
    .egb_stall(1'b0),
    .core_clk(core_clk),
    .egr_clk(egr_clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .irq(irq)
  );

  // MEASURING POINTS
  // Cycle 0 is the core cycle that pops the fourth header byte from the ingress FIFO; the end is
  // the first write into the link table's collar after it.
  int header_words = 0;
  longint start_cycle = 0;
  bit timing = 0;
  int measured = -1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (dut.u_core.u_ing_fifo.rd_en && !dut.u_core.u_ing_fifo.rd_empty) begin
      if (dut.u_core.u_ing_fifo.rd_data[10])
        header_words = 1;
      else
        header_words = header_words + 1;
      if (header_words == 4) begin
        start_cycle = cycle;
        timing = 1;
      end
    end
    if (timing && dut.u_core.u_link_collar.f_req && dut.u_core.u_link_collar.f_we) begin
      measured = int'(cycle - start_cycle);
      timing = 0;
    end
  end

  // SPI HOST
  task automatic spi_write(int address, logic [31:0] value);
    logic [47:0] frame;
    frame = {8'h00, 8'(address), value};
    spi_mosi = frame[47];
    spi_cs_n = 0;
    #50;
    for (int i = 47; i >= 0; i--) begin
      spi_sclk = 1;
      #50;
      spi_sclk = 0;
      #5;
      if (i > 0)
        spi_mosi = frame[i - 1];
      #45;
    end
    spi_cs_n = 1;
    #250;
  endtask

  task automatic spi_read(int address, output logic [31:0] value);
    logic [55:0] frame;
    frame = {8'h80, 8'(address), 8'h00, 32'h0};
    received = 0;
    spi_mosi = frame[55];
    spi_cs_n = 0;
    #50;
    for (int i = 55; i >= 0; i--) begin
      received[i] = spi_miso;
      spi_sclk = 1;
      #50;
      spi_sclk = 0;
      #5;
      if (i > 0)
        spi_mosi = frame[i - 1];
      #45;
    end
    spi_cs_n = 1;
    value = received[31:0];
    #250;
  endtask

  task automatic load(table_builder tables);
    bit [63:0] words [int];
    for (int number = 0; number < 5; number++) begin
      words = tables.words[number];
      foreach (words[address]) begin
        spi_write(R_TBL_ADDR, (number << 12) | address);
        if (table_is_wide(number))
          spi_write(R_TBL_DATA_HI, words[address][63:32]);
        spi_write(R_TBL_DATA_LO, words[address][31:0]);
      end
    end
  endtask

  // One cell back to back at the ingress line rate
  task automatic send_cell(bit [1:0] tag, bit [7:0] octets [53]);
    for (int i = 0; i < 53; i++) begin
      @(negedge ing_clk);
      ing_data = octets[i];
      ing_soc = i == 0;
      ing_tag = tag;
      ing_valid = 1;
    end
    @(negedge ing_clk);
    ing_valid = 0;
    ing_soc = 0;
  endtask

  // MAIN
  initial begin : main
    table_builder tables;
    connection item;
    connection kinds [KINDS];
    bit [7:0] octets [53];

    void'($value$plusargs("limit=%d", limit));
    tables = new();
    item = new(0, 12'd5, 16'd0, 1, 1);
    item.add_target(3'd1, 12'd50, 16'd0);
    kinds[0] = item;
    item = new(1, 12'd6, 16'd0, 1, 0);
    item.add_target(3'd5, 12'd60, 16'd0);
    item.add_target(3'd2, 12'd61, 16'd0);
    kinds[1] = item;
    item = new(2, 12'd7, 16'd100, 0, 1);
    item.add_target(3'd6, 12'd70, 16'd700);
    kinds[2] = item;
    item = new(3, 12'd8, 16'd200, 0, 0);
    item.add_target(3'd3, 12'd80, 16'd800);
    item.add_target(3'd7, 12'd81, 16'd801);
    kinds[3] = item;
    for (int k = 0; k < KINDS; k++)
      tables.add(kinds[k]);
    tables.build();

    // Reset falls with spi_cs_n low, so the SPI frame clear sees an edge from any start state
    #1;
    rst_n = 0;
    #1;
    spi_cs_n = 1;
    #200;
    rst_n = 1;
    #100;
    load(tables);
    spi_write(R_CTRL, 1);
    status = 0;
    for (int i = 0; i < 20 && !status[0]; i++)
      spi_read(R_STATUS, status);
    if (!status[0])
      $fatal(1, "LATENCY FAIL: STATUS.DP_READY never rose");

    for (int k = 0; k < KINDS; k++) begin
      for (int sample = 0; sample < SAMPLES; sample++) begin
        tables.make_cell(kinds[k], 16'(40 + sample), k * SAMPLES + sample, octets);
        measured = -1;
        fork
          send_cell(kinds[k].tag, octets);
        join_none
        #5000;
        if (measured < 0) begin
          $display("ERROR %s: no descriptor was written for cell %0d", kind_names[k], sample);
          errors = errors + 1;
        end else if (measured > worst[k])
          worst[k] = measured;
      end
    end

    for (int k = 0; k < KINDS; k++) begin
      $display("FIGURE latency_%s %0d", kind_names[k], worst[k]);
      if (worst[k] > limit) begin
        $display("ERROR %s: %0d core cycles from header to descriptor, more than %0d", kind_names[k], worst[k], limit);
        errors = errors + 1;
      end
    end
    if (errors > 0)
      $fatal(1, "LATENCY FAIL: %0d errors", errors);
    $display("LATENCY PASS");
    $finish;
  end

  initial begin : watchdog
    #2.0e6;
    $fatal(1, "LATENCY FAIL: watchdog");
  end

endmodule
