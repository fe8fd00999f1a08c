`timescale 1ns / 1ps
// Four-state run of the chip from power-up through reset and the release of the datapath.

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 8.573ns;
  localparam realtime LINE_PERIOD = 12.86ns;
  localparam realtime RESET_LOW = 100ns;    // shortest rst_n pulse of the specification
  localparam int      CHECK_CYCLES = 600;   // core cycles watched in each state
  localparam int      RUN_CYCLES = 2000;    // core cycles allowed for the free list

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

  // CLOCKS
  // The line clocks start a little later than the core clock, so that no edges meet.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.3ns;
    forever #(LINE_PERIOD / 2) ing_clk = ~ing_clk;
  end

  initial begin
    #2.9ns;
    forever #(LINE_PERIOD / 2) egr_clk = ~egr_clk;
  end

  // SPI WRITE
  // Mode 0: the host changes spi_mosi after each falling edge, and the chip samples it on the rising one.
  localparam realtime SPI_HALF = 50ns;

  task automatic spi_write(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] frame = {8'h00, address, data};
    spi_cs_n = 1'b0;
    for (int index = 47; index >= 0; index--) begin
      spi_mosi = frame[index];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"ing_stall", "ega_valid", "egb_valid", "ega_soc", "egb_soc", "irq", "spi_miso"};
  wire [OUTPUTS-1:0] control = {spi_miso, irq, egb_soc, ega_soc, egb_valid, ega_valid, ing_stall};
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit watching = 1'b0;
  realtime opened = 0ns;

  // Every output is sampled each nanosecond from the release of rst_n to the end.
  always #1ns
    if (watching)
      for (int index = 0; index < OUTPUTS; index++)
        if ($isunknown(control[index])) begin
          if (unknown_samples[index] == 0)
            first_unknown[index] = $realtime;
          unknown_samples[index]++;
        end

  // RESET, THEN THE DATAPATH RELEASED
  // After rst_n the chip idles with the datapath held. Writing CTRL.DP_RUN then builds the free
  // list and opens ingress, which runs the core datapath from its reset state with the SRAMs unwritten.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RESET_LOW);
    rst_n = 1'b1;
    watching = 1'b1;
    #(CHECK_CYCLES * CORE_PERIOD);
    $display("reset xcheck: held datapath %s = %b", "{spi_miso, irq, egb_soc, ega_soc, egb_valid, ega_valid, ing_stall}", control);

    spi_write(8'h01, 32'h0000_0001);
    fork
      begin
        wait (ing_stall === 1'b0);
        opened = $realtime;
      end
      #(RUN_CYCLES * CORE_PERIOD);
    join_any
    disable fork;
    #(CHECK_CYCLES * CORE_PERIOD);
    watching = 1'b0;
    $display("reset xcheck: running datapath %s = %b", "{spi_miso, irq, egb_soc, ega_soc, egb_valid, ega_valid, ing_stall}", control);

    begin
      automatic int failed = 0;
      for (int index = 0; index < OUTPUTS; index++)
        if (unknown_samples[index] != 0) begin
          $display("reset xcheck: %s unknown in %0d samples, first at %t", NAMES[index],
                   unknown_samples[index], first_unknown[index]);
          failed++;
        end else begin
          $display("reset xcheck: %s known throughout", NAMES[index]);
        end
      if (opened == 0ns) begin
        $display("reset xcheck: ing_stall did not fall within %0d core cycles of the CTRL.DP_RUN write", RUN_CYCLES);
        failed++;
      end else begin
        $display("reset xcheck: ingress opened at %t", opened);
      end
      if (failed != 0)
        $fatal(1, "reset xcheck: FAIL, %0d findings", failed);
    end
    $display("reset xcheck: PASS, %0d control outputs known from a %t reset to %t", OUTPUTS, RESET_LOW, $realtime);
    $finish;
  end

endmodule
