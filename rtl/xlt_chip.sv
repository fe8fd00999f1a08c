// Chip top: signal and supply pads around the core.
module xlt_chip (
  input  wire        ing_clk,
  input  wire  [7:0] ing_data,
  input  wire        ing_soc,
  input  wire  [1:0] ing_tag,
  input  wire        ing_valid,
  output wire        ing_stall,
  output wire        ega_clk,
  output wire  [7:0] ega_data,
  output wire        ega_soc,
  output wire  [1:0] ega_tag,
  output wire        ega_valid,
  input  wire        ega_stall,
  output wire        egb_clk,
  output wire  [7:0] egb_data,
  output wire        egb_soc,
  output wire  [1:0] egb_tag,
  output wire        egb_valid,
  input  wire        egb_stall,
  input  wire        core_clk,
  input  wire        egr_clk,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        irq
);

  // CORE SIDE OF THE PADS
  logic       ing_clk_p2c;
  logic [7:0] ing_data_p2c;
  logic       ing_soc_p2c;
  logic [1:0] ing_tag_p2c;
  logic       ing_valid_p2c;
  logic       ing_stall_c2p;
  logic       ega_clk_c2p;
  logic [7:0] ega_data_c2p;
  logic       ega_soc_c2p;
  logic [1:0] ega_tag_c2p;
  logic       ega_valid_c2p;
  logic       ega_stall_p2c;
  logic       egb_clk_c2p;
  logic [7:0] egb_data_c2p;
  logic       egb_soc_c2p;
  logic [1:0] egb_tag_c2p;
  logic       egb_valid_c2p;
  logic       egb_stall_p2c;
  logic       core_clk_p2c;
  logic       egr_clk_p2c;
  logic       spi_sclk_p2c;
  logic       spi_cs_n_p2c;
  logic       spi_mosi_p2c;
  logic       spi_miso_c2p;
  logic       rst_n_p2c;
  logic       test_mode_p2c;
  logic       scan_en_p2c;
  logic       irq_c2p;

  // SIGNAL PADS
  sg13g2_IOPadIn u_pad_ing_clk (.pad (ing_clk), .p2c (ing_clk_p2c));
  sg13g2_IOPadIn u_pad_ing_data_0 (.pad (ing_data[0]), .p2c (ing_data_p2c[0]));
  sg13g2_IOPadIn u_pad_ing_data_1 (.pad (ing_data[1]), .p2c (ing_data_p2c[1]));
  sg13g2_IOPadIn u_pad_ing_data_2 (.pad (ing_data[2]), .p2c (ing_data_p2c[2]));
  sg13g2_IOPadIn u_pad_ing_data_3 (.pad (ing_data[3]), .p2c (ing_data_p2c[3]));
  sg13g2_IOPadIn u_pad_ing_data_4 (.pad (ing_data[4]), .p2c (ing_data_p2c[4]));
  sg13g2_IOPadIn u_pad_ing_data_5 (.pad (ing_data[5]), .p2c (ing_data_p2c[5]));
  sg13g2_IOPadIn u_pad_ing_data_6 (.pad (ing_data[6]), .p2c (ing_data_p2c[6]));
  sg13g2_IOPadIn u_pad_ing_data_7 (.pad (ing_data[7]), .p2c (ing_data_p2c[7]));
  sg13g2_IOPadIn u_pad_ing_soc (.pad (ing_soc), .p2c (ing_soc_p2c));
  sg13g2_IOPadIn u_pad_ing_tag_0 (.pad (ing_tag[0]), .p2c (ing_tag_p2c[0]));
  sg13g2_IOPadIn u_pad_ing_tag_1 (.pad (ing_tag[1]), .p2c (ing_tag_p2c[1]));
  sg13g2_IOPadIn u_pad_ing_valid (.pad (ing_valid), .p2c (ing_valid_p2c));
  sg13g2_IOPadOut16mA u_pad_ing_stall (.pad (ing_stall), .c2p (ing_stall_c2p));
  sg13g2_IOPadOut16mA u_pad_ega_clk (.pad (ega_clk), .c2p (ega_clk_c2p));
  sg13g2_IOPadOut16mA u_pad_ega_data_0 (.pad (ega_data[0]), .c2p (ega_data_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_ega_data_1 (.pad (ega_data[1]), .c2p (ega_data_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_ega_data_2 (.pad (ega_data[2]), .c2p (ega_data_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_ega_data_3 (.pad (ega_data[3]), .c2p (ega_data_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_ega_data_4 (.pad (ega_data[4]), .c2p (ega_data_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_ega_data_5 (.pad (ega_data[5]), .c2p (ega_data_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_ega_data_6 (.pad (ega_data[6]), .c2p (ega_data_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_ega_data_7 (.pad (ega_data[7]), .c2p (ega_data_c2p[7]));
  sg13g2_IOPadOut16mA u_pad_ega_soc (.pad (ega_soc), .c2p (ega_soc_c2p));
  sg13g2_IOPadOut16mA u_pad_ega_tag_0 (.pad (ega_tag[0]), .c2p (ega_tag_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_ega_tag_1 (.pad (ega_tag[1]), .c2p (ega_tag_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_ega_valid (.pad (ega_valid), .c2p (ega_valid_c2p));
  sg13g2_IOPadIn u_pad_ega_stall (.pad (ega_stall), .p2c (ega_stall_p2c));
  sg13g2_IOPadOut16mA u_pad_egb_clk (.pad (egb_clk), .c2p (egb_clk_c2p));
  sg13g2_IOPadOut16mA u_pad_egb_data_0 (.pad (egb_data[0]), .c2p (egb_data_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_egb_data_1 (.pad (egb_data[1]), .c2p (egb_data_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_egb_data_2 (.pad (egb_data[2]), .c2p (egb_data_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_egb_data_3 (.pad (egb_data[3]), .c2p (egb_data_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_egb_data_4 (.pad (egb_data[4]), .c2p (egb_data_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_egb_data_5 (.pad (egb_data[5]), .c2p (egb_data_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_egb_data_6 (.pad (egb_data[6]), .c2p (egb_data_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_egb_data_7 (.pad (egb_data[7]), .c2p (egb_data_c2p[7]));
  sg13g2_IOPadOut16mA u_pad_egb_soc (.pad (egb_soc), .c2p (egb_soc_c2p));
  sg13g2_IOPadOut16mA u_pad_egb_tag_0 (.pad (egb_tag[0]), .c2p (egb_tag_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_egb_tag_1 (.pad (egb_tag[1]), .c2p (egb_tag_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_egb_valid (.pad (egb_valid), .c2p (egb_valid_c2p));
  sg13g2_IOPadIn u_pad_egb_stall (.pad (egb_stall), .p2c (egb_stall_p2c));
  sg13g2_IOPadIn u_pad_core_clk (.pad (core_clk), .p2c (core_clk_p2c));
  sg13g2_IOPadIn u_pad_egr_clk (.pad (egr_clk), .p2c (egr_clk_p2c));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad (spi_sclk), .p2c (spi_sclk_p2c));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (spi_cs_n_p2c));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad (spi_mosi), .p2c (spi_mosi_p2c));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (spi_miso_c2p));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (rst_n_p2c));
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (test_mode_p2c));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (scan_en_p2c));
  sg13g2_IOPadOut16mA u_pad_irq (.pad (irq), .c2p (irq_c2p));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss ();
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss_2 ();

  // CORE
  xlt_core u_core (
    .ing_clk    (ing_clk_p2c),
    .ing_data   (ing_data_p2c),
    .ing_soc    (ing_soc_p2c),
    .ing_tag    (ing_tag_p2c),
    .ing_valid  (ing_valid_p2c),
    .ing_stall  (ing_stall_c2p),
    .ega_clk    (ega_clk_c2p),
    .ega_data   (ega_data_c2p),
    .ega_soc    (ega_soc_c2p),
    .ega_tag    (ega_tag_c2p),
    .ega_valid  (ega_valid_c2p),
    .ega_stall  (ega_stall_p2c),
    .egb_clk    (egb_clk_c2p),
    .egb_data   (egb_data_c2p),
    .egb_soc    (egb_soc_c2p),
    .egb_tag    (egb_tag_c2p),
    .egb_valid  (egb_valid_c2p),
    .egb_stall  (egb_stall_p2c),
    .core_clk   (core_clk_p2c),
    .egr_clk    (egr_clk_p2c),
    .spi_sclk   (spi_sclk_p2c),
    .spi_cs_n   (spi_cs_n_p2c),
    .spi_mosi   (spi_mosi_p2c),
    .spi_miso   (spi_miso_c2p),
    .rst_n      (rst_n_p2c),
    .test_mode  (test_mode_p2c),
    .scan_en    (scan_en_p2c),
    .irq        (irq_c2p)
  );

endmodule
