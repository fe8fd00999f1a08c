`timescale 1ns / 1ps
// Memory BIST of the chip netlist, started and read over SPI at the nominal clocks.

module bist_netlist_tb;

  localparam int MACROS = 9;
  localparam string INSTANCES [MACROS] = '{"u_core.u_vpdir.u_macro", "u_core.u_vpctx.u_macro",
                                           "u_core.u_vcdir.u_macro", "u_core.u_vcctx0.u_macro",
                                           "u_core.u_vcctx1.u_macro", "u_core.u_leaf.u_macro",
                                           "u_core.u_link.u_macro", "u_core.u_cbuf0.u_macro",
                                           "u_core.u_cbuf1.u_macro"};

  // Cycle count from the rising spi_sclk edge that takes the last bit of the BIST_CTRL write to the
  // core edge at which irq rises. The march takes 10 cycles a word of each macro (+march_cycles, from
  // the netlist's macros; 9 x 5,120 with 512-word macros), and each macro adds 4 for its selection,
  // settling and flush. The fixed 23 are the two request synchronizer stages, the edge detector, the
  // 16-cycle wait for idle SRAMs, the start pulse, the controller leaving IDLE, done, the IRQ_STATUS
  // bit and the irq register.
  localparam int MACRO_OVERHEAD = 4;
  localparam int FIXED_CYCLES = 23;

  function automatic int march_length();
    int cycles = MACROS * 5120;
    void'($value$plusargs("march_cycles=%d", cycles));
    return cycles;
  endfunction

  int march_cycles = march_length();
  int expected_cycles = march_length() + MACROS * MACRO_OVERHEAD + FIXED_CYCLES;

  localparam logic [7:0] REG_IRQ_STATUS = 8'h03;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] REG_BIST_CTRL = 8'h09;
  localparam logic [7:0] REG_BIST_STATUS = 8'h0A;
  localparam int IRQ_BIST = 3;

  // CLOCKS
  // The core period is 8.573 ns, split into halves that the 1 ps precision keeps exact.
  localparam realtime CORE_HIGH = 4.286ns;
  localparam realtime CORE_LOW = 4.287ns;
  localparam realtime CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam realtime LINE_PERIOD = 12.86ns;
  localparam realtime SPI_HALF = 50ns;
  localparam realtime SPI_GAP = 200ns;
  localparam realtime RESET_LOW = 200ns;

  // CHIP PORTS
  logic       core_clk = 1'b0;
  logic       ing_clk = 1'b0;
  logic       egr_clk = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] ing_data = '0;
  logic       ing_soc = 1'b0;
  logic [1:0] ing_tag = '0;
  logic       ing_valid = 1'b0;
  logic       ega_stall = 1'b0;
  logic       egb_stall = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        ing_stall;
  wire        ega_clk;
  wire  [7:0] ega_data;
  wire        ega_soc;
  wire  [1:0] ega_tag;
  wire        ega_valid;
  wire        egb_clk;
  wire  [7:0] egb_data;
  wire        egb_soc;
  wire  [1:0] egb_tag;
  wire        egb_valid;
  wire        spi_miso;
  wire        irq;

  xlt_chip dut (.*);

  initial begin
    forever begin
      #(CORE_LOW);
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
    end
  end

  initial begin
    #1.3ns;
    forever #(LINE_PERIOD / 2) ing_clk = ~ing_clk;
  end

  initial begin
    #2.9ns;
    forever #(LINE_PERIOD / 2) egr_clk = ~egr_clk;
  end

  // SPI HOST
  // Mode 0: spi_mosi changes after each falling edge, and spi_miso is taken at each rising edge.
  // A frame marked as the start begins the cycle count at the rising edge of its last bit.
  bit      counting = 1'b0;
  realtime last_bit_time = 0ns;

  task automatic spi_frame(input int bits, input logic [55:0] outgoing, input bit start_count,
                           output logic [55:0] incoming);
    incoming = '0;
    spi_cs_n = 1'b0;
    for (int index = bits - 1; index >= 0; index--) begin
      spi_mosi = outgoing[index];
      #(SPI_HALF);
      incoming[index] = spi_miso;
      spi_sclk = 1'b1;
      if (index == 0 && start_count) begin
        last_bit_time = $realtime;
        counting = 1'b1;
      end
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input bit start_count = 1'b0);
    logic [55:0] ignored;
    spi_frame(48, {8'h00, 8'h00, address, data}, start_count, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [55:0] incoming;
    spi_frame(56, {8'h80, address, 8'h00, 32'h0}, 1'b0, incoming);
    data = incoming[31:0];
  endtask

  // CYCLE COUNT AND DATAPATH HOLD
  // irq and the port outputs are read at the falling edge, clear of the rising edge that moves them.
  int      cycles = 0;
  int      finished_at = -1;
  realtime first_edge_gap = 0ns;
  int      held_errors = 0;

  always @(posedge core_clk)
    if (counting) begin
      if (cycles == 0)
        first_edge_gap = $realtime - last_bit_time;
      cycles++;
    end

  always @(negedge core_clk)
    if (counting) begin
      if (irq === 1'b1 && finished_at < 0)
        finished_at = cycles;
      if (ing_stall !== 1'b1 || ega_valid !== 1'b0 || egb_valid !== 1'b0) begin
        if (held_errors == 0)
          $display("bist netlist: datapath not held at cycle %0d: ing_stall %b ega_valid %b egb_valid %b",
                   cycles, ing_stall, ega_valid, egb_valid);
        held_errors++;
      end
    end

  // RUN
  initial begin
    automatic logic [31:0] status;
    automatic logic [31:0] irq_status;
    automatic logic [8:0]  failed;
    automatic int          errors = 0;
    automatic int          failing = 0;
    automatic int          limit = expected_cycles + expected_cycles / 2;

    $timeformat(-9, 3, " ns", 0);
    #(RESET_LOW);
    rst_n = 1'b1;
    #(10 * CORE_PERIOD);

    reg_write(REG_IRQ_ENABLE, 32'(1) << IRQ_BIST);
    reg_read(REG_BIST_STATUS, status);
    if (status !== 32'h0) begin
      $display("bist netlist: BIST_STATUS is %h before the run, not 0", status);
      errors++;
    end

    // START AND WAIT
    // The frame starts a quarter period after a core edge, which keeps its last bit clear of core edges.
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    reg_write(REG_BIST_CTRL, 32'h1, 1'b1);
    reg_read(REG_BIST_STATUS, status);
    if (status[1:0] !== 2'b01) begin
      $display("bist netlist: BIST_STATUS is %h while running, not busy", status);
      errors++;
    end
    wait (finished_at >= 0 || cycles > limit);
    counting = 1'b0;
    if (first_edge_gap < 0.5ns || first_edge_gap > CORE_PERIOD - 0.5ns) begin
      $display("bist netlist: the last SPI bit came %t from a core edge, too close for an exact count",
               first_edge_gap);
      errors++;
    end

    // RESULT
    reg_read(REG_BIST_STATUS, status);
    reg_read(REG_IRQ_STATUS, irq_status);
    failed = status[24:16];
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("bist netlist: macro %s %s", INSTANCES[macro],
               failed[macro] === 1'b0 ? "pass" : failed[macro] === 1'b1 ? "FAIL" : "unknown");
      if (failed[macro] !== 1'b0)
        failing++;
    end
    if (finished_at < 0) begin
      $display("bist netlist: irq did not rise within %0d core cycles", limit);
      errors++;
    end else begin
      $display("bist netlist: cycles %0d from the BIST_CTRL write to irq, expected %0d (march %0d, selection and flush %0d, start and interrupt %0d)",
               finished_at, expected_cycles, march_cycles, MACROS * MACRO_OVERHEAD, FIXED_CYCLES);
      if (finished_at != expected_cycles)
        errors++;
    end
    if (status[1:0] !== 2'b10 || status[2] !== (failing == 0) || $isunknown(status)) begin
      $display("bist netlist: BIST_STATUS is %h after the run", status);
      errors++;
    end
    if (irq_status[IRQ_BIST] !== 1'b1) begin
      $display("bist netlist: IRQ_STATUS is %h after the run, without the BIST bit", irq_status);
      errors++;
    end
    if (held_errors != 0) begin
      $display("bist netlist: datapath outputs not held in %0d cycles of the run", held_errors);
      errors++;
    end

    if (errors != 0 || failing != 0)
      $fatal(1, "bist netlist: FAIL, %0d of %0d macros failing, %0d other findings", failing, MACROS, errors);
    $display("bist netlist: PASS, %0d macros in %0d core cycles", MACROS, finished_at);
    $finish;
  end

endmodule
