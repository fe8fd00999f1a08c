// Release 1.3's RTL beside release 1.4's, run in lockstep by the chip testbench.
`timescale 1ns/1ps

module eco2_lockstep;

  xlt_tb tb ();

  wire       ing_stall;
  wire       ega_clk;
  wire [7:0] ega_data;
  wire       ega_soc;
  wire [1:0] ega_tag;
  wire       ega_valid;
  wire       egb_clk;
  wire [7:0] egb_data;
  wire       egb_soc;
  wire [1:0] egb_tag;
  wire       egb_valid;
  wire       spi_miso;
  wire       irq;

  // The other release takes the same pins as the bench's chip
  xlt_chip_release_1v3 other (
    .ing_clk   (tb.dut.ing_clk),
    .ing_data  (tb.dut.ing_data),
    .ing_soc   (tb.dut.ing_soc),
    .ing_tag   (tb.dut.ing_tag),
    .ing_valid (tb.dut.ing_valid),
    .ing_stall (ing_stall),
    .ega_clk   (ega_clk),
    .ega_data  (ega_data),
    .ega_soc   (ega_soc),
    .ega_tag   (ega_tag),
    .ega_valid (ega_valid),
    .ega_stall (tb.dut.ega_stall),
    .egb_clk   (egb_clk),
    .egb_data  (egb_data),
    .egb_soc   (egb_soc),
    .egb_tag   (egb_tag),
    .egb_valid (egb_valid),
    .egb_stall (tb.dut.egb_stall),
    .core_clk  (tb.dut.core_clk),
    .egr_clk   (tb.dut.egr_clk),
    .spi_sclk  (tb.dut.spi_sclk),
    .spi_cs_n  (tb.dut.spi_cs_n),
    .spi_mosi  (tb.dut.spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n     (tb.dut.rst_n),
    .test_mode (tb.dut.test_mode),
    .scan_en   (tb.dut.scan_en),
    .irq       (irq)
  );

  // COMPARE
  // Outputs change after rising edges of core_clk, egr_clk and spi_sclk's falling edge, so both designs are
  // sampled at both edges of each clock, after the edge's updates have settled.
  wire [31:0] mine = {ing_stall, ega_clk, ega_data, ega_soc, ega_tag, ega_valid, egb_clk, egb_data, egb_soc,
                      egb_tag, egb_valid, spi_miso, irq};
  wire [31:0] theirs = {tb.dut.ing_stall, tb.dut.ega_clk, tb.dut.ega_data, tb.dut.ega_soc, tb.dut.ega_tag,
                        tb.dut.ega_valid, tb.dut.egb_clk, tb.dut.egb_data, tb.dut.egb_soc, tb.dut.egb_tag,
                        tb.dut.egb_valid, tb.dut.spi_miso, tb.dut.irq};
  longint compared = 0;
  longint differences = 0;

  task automatic compare(string edge_name);
    #0.1;
    compared++;
    if (mine !== theirs) begin
      differences++;
      if (differences <= 10) begin
        $error("lockstep: outputs differ after %s at %0.1f ns: release 1.3 %b, release 1.4 %b", edge_name,
               $realtime, mine, theirs);
      end
    end
  endtask

  always @(tb.dut.core_clk) compare("core_clk");
  always @(tb.dut.egr_clk) compare("egr_clk");
  always @(tb.dut.spi_sclk) compare("spi_sclk");

  final begin
    $display("lockstep: %0d samples compared, %0d differences", compared, differences);
    if (differences == 0 && compared > 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
    end
  end

endmodule
