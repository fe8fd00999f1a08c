// Clock gates of the standard cell library, whose Liberty gives their latch only as a state table.

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
