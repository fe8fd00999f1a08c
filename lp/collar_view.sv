// Proof view of an SRAM collar that shows the macro's write and read enables only in a cycle with its enable.
module collar_view #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             f_req,
  input  logic             f_we,
  input  logic [8:0]       f_addr,
  input  logic [WIDTH-1:0] f_wdata,
  output logic [WIDTH-1:0] rdata,

  input  logic             h_req,
  input  logic             h_we,
  input  logic [8:0]       h_addr,
  input  logic [WIDTH-1:0] h_wdata,
  output logic             h_gnt,

  input  logic             bist_active,
  input  logic             bist_sel,
  input  logic             bist_men,
  input  logic             bist_we,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_cmp,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail,

  output logic             sram_men,
  output logic             sram_wen_taken,
  output logic             sram_ren_taken,
  output logic [8:0]       sram_addr,
  output logic [WIDTH-1:0] sram_din,
  input  logic [WIDTH-1:0] sram_dout,

  output logic             sram_bist_en,
  output logic             sram_bist_men,
  output logic             sram_bist_wen_taken,
  output logic             sram_bist_ren_taken,
  output logic [8:0]       sram_bist_addr,
  output logic [WIDTH-1:0] sram_bist_din
);

  logic sram_wen;
  logic sram_ren;
  logic sram_bist_wen;
  logic sram_bist_ren;

  mbist_collar #(.WIDTH(WIDTH)) u_collar (.*);

  // The macro takes its write and read enables only with its memory enable
  assign sram_wen_taken      = sram_wen & sram_men;
  assign sram_ren_taken      = sram_ren & sram_men;
  assign sram_bist_wen_taken = sram_bist_wen & sram_bist_men;
  assign sram_bist_ren_taken = sram_bist_ren & sram_bist_men;

endmodule
