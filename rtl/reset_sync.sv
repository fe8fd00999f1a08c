// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic soft_rst,
  input  logic test_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Scan shift must never clear a domain, so test mode takes the chip reset alone
  assign clear_n = test_mode ? arst_n : (arst_n & ~soft_rst);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test-mode bypass on a kit mux, so that synthesis cannot fold rst_n into the output past the two stages.
  // Left to synthesis, the select became an and-or with a redundant rst_n & stage2 term, which is a live
  // path from rst_n to every reset pin with test_mode held at 0.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (arst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
