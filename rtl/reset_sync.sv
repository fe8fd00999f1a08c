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

  assign rst_n_out = test_mode ? arst_n : stage2;

endmodule
