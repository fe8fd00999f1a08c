// SRAM collar: datapath and host access, read capture and BIST compare.
module mbist_collar #(
  parameter int WIDTH = 64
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
  output logic             sram_wen,
  output logic             sram_ren,
  output logic [8:0]       sram_addr,
  output logic [WIDTH-1:0] sram_din,
  input  logic [WIDTH-1:0] sram_dout,

  output logic             sram_bist_en,
  output logic             sram_bist_men,
  output logic             sram_bist_wen,
  output logic             sram_bist_ren,
  output logic [8:0]       sram_bist_addr,
  output logic [WIDTH-1:0] sram_bist_din
);

  // BIST ENABLE AND GUARD
  logic bist_en_next;
  logic bist_en_q;
  logic changed_q;
  logic guard;

  assign bist_en_next = bist_active & bist_sel;

  // The macro allows no access in the cycle before and after A_BIST_EN changes
  assign guard = (bist_en_next ^ bist_en_q) | changed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      changed_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en_next;
      changed_q <= bist_en_next ^ bist_en_q;
    end
  end

  // BIST PORT REGISTERS
  logic             bist_men_q;
  logic             bist_we_q;
  logic [8:0]       bist_addr_q;
  logic             bist_data_q;
  logic             bist_cmp_q;
  logic             bist_expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_q    <= 1'b0;
      bist_we_q     <= 1'b0;
      bist_addr_q   <= '0;
      bist_data_q   <= 1'b0;
      bist_cmp_q    <= 1'b0;
      bist_expect_q <= 1'b0;
    end else begin
      bist_men_q    <= bist_men & bist_sel;
      bist_we_q     <= bist_we;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      bist_cmp_q    <= bist_cmp & bist_sel;
      bist_expect_q <= bist_expect;
    end
  end

  assign sram_bist_en   = bist_en_q;
  assign sram_bist_men  = bist_men_q & ~guard;
  assign sram_bist_wen  = bist_we_q;
  assign sram_bist_ren  = ~bist_we_q;
  assign sram_bist_addr = bist_addr_q;
  assign sram_bist_din  = {WIDTH{bist_data_q}};

  // FUNCTIONAL PORT
  // The host access goes to the macro in a cycle without a datapath request, and h_gnt tells the
  // host so from a register in the next cycle, since the registers sit far from the macros. The
  // host still holds its request in that cycle, so a second access is blocked.
  logic host_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_gnt <= 1'b0;
    end else begin
      h_gnt <= host_go;
    end
  end

  assign host_go   = h_req & ~h_gnt & ~f_req & ~guard & ~bist_en_q;
  assign sram_men  = (f_req | host_go) & ~guard;
  assign sram_wen  = f_req ? f_we : h_we;
  assign sram_ren  = ~sram_wen;
  assign sram_addr = f_req ? f_addr : h_addr;
  assign sram_din  = f_req ? f_wdata : h_wdata;

  // CAPTURE REGISTER
  logic read_issued;
  logic read_q;

  assign read_issued = bist_en_q ? (sram_bist_men & ~bist_we_q) : (sram_men & ~sram_wen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rdata  <= '0;
    end else begin
      read_q <= read_issued;
      if (read_q) begin
        rdata <= sram_dout;
      end
    end
  end

  // COMPARE
  logic mismatch;

  assign mismatch = |(rdata ^ {WIDTH{bist_expect_q}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
