`timescale 1ns / 1ps
// Scan shift through every chain of a stitched netlist, from the pads.

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int LONGEST = max_length();
  localparam int FLUSH_CYCLES = LONGEST + 32;             // each of 0101 and 0011
  localparam int RANDOM_START = 2 * FLUSH_CYCLES;
  localparam int CYCLES = RANDOM_START + 2 * LONGEST + 64;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  // CHIP PORTS
  logic       core_clk = 1'b0;
  logic       ing_clk = 1'b0;
  logic       egr_clk = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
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

  // SCAN CLOCK
  always #20 core_clk = ~core_clk;

  // SHIFT
  // Inputs change and outputs are read 10 ns after the falling edge, so that a chain headed by
  // falling-edge flops has the same latency as one of rising-edge flops alone.
  bit sent [CHAIN_COUNT][CYCLES];
  logic seen [CHAIN_COUNT][CYCLES];
  int errors = 0;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      #10;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = ega_data[chain];
        if (cycle < FLUSH_CYCLES)
          sent[chain][cycle] = 1'(cycle % 2);
        else if (cycle < RANDOM_START)
          sent[chain][cycle] = 1'(cycle / 2 % 2);
        else
          sent[chain][cycle] = 1'($urandom_range(1));
        ing_data[chain] = sent[chain][cycle];
      end
    end

    // DATA AT THE SCAN OUTPUTS
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int wrong_0101 = 0;
      automatic int wrong_0011 = 0;
      automatic int wrong_random = 0;
      automatic int measured = -1;
      for (int cycle = length; cycle < CYCLES; cycle++)
        if (seen[chain][cycle] !== sent[chain][cycle - length]) begin
          if (cycle - length < FLUSH_CYCLES)
            wrong_0101++;
          else if (cycle - length < RANDOM_START)
            wrong_0011++;
          else
            wrong_random++;
        end

      // Length as seen: the one delay at which the random bits come out unchanged.
      for (int delay = 1; delay <= 2 * LONGEST && measured < 0; delay++) begin
        automatic bit same = 1'b1;
        for (int cycle = RANDOM_START + delay; cycle < CYCLES && same; cycle++)
          if (seen[chain][cycle] !== sent[chain][cycle - delay])
            same = 1'b0;
        if (same)
          measured = delay;
      end

      $display("scan shift: chain %0d length %0d measured %0d, wrong bits %0d of 0101, %0d of 0011, %0d random",
               chain, length, measured, wrong_0101, wrong_0011, wrong_random);
      if (measured != length || wrong_0101 != 0 || wrong_0011 != 0 || wrong_random != 0) begin
        $display("scan shift: chain %0d FAILED", chain);
        errors++;
      end
    end

    if (errors != 0)
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", errors, CHAIN_COUNT);
    $display("scan shift: PASS, %0d chains of %0d cycles", CHAIN_COUNT, CYCLES);
    $finish;
  end

endmodule
