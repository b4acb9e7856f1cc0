// Roscoff-WIC chip: pad ring and core

module wic_chip (
  // Pixel port
  input  logic       pix_clk,
  input  logic [5:0] pix_d,
  input  logic       pix_lval,
  input  logic       pix_fval,

  // Stream link
  input  logic       lnk_clk,
  input  logic       lnk_ready,
  output logic [3:0] lnk_d,
  output logic       lnk_valid,
  output logic       lnk_fclk,

  // SPI
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_irq,

  // System
  input  logic       sys_clk,
  input  logic       sys_rst_n,
  output logic       sys_frame_done,
  output logic       sys_error,

  // Test
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Core side of the pads
  logic       pix_clk_core;
  logic [5:0] pix_d_core;
  logic       pix_lval_core;
  logic       pix_fval_core;
  logic       lnk_clk_core;
  logic       lnk_ready_core;
  logic [3:0] lnk_d_core;
  logic       lnk_valid_core;
  logic       lnk_fclk_core;
  logic       spi_sclk_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       spi_irq_core;
  logic       sys_clk_core;
  logic       sys_rst_n_core;
  logic       sys_frame_done_core;
  logic       sys_error_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [3:0] scan_in_core;
  logic [3:0] scan_out_core;

  // West edge

  sg13g2_IOPadIn u_pad_pix_d0 (
    .pad (pix_d[0]),
    .p2c (pix_d_core[0])
  );

  sg13g2_IOPadIn u_pad_pix_d1 (
    .pad (pix_d[1]),
    .p2c (pix_d_core[1])
  );

  sg13g2_IOPadIn u_pad_pix_d2 (
    .pad (pix_d[2]),
    .p2c (pix_d_core[2])
  );

  sg13g2_IOPadIn u_pad_pix_clk (
    .pad (pix_clk),
    .p2c (pix_clk_core)
  );

  sg13g2_IOPadIn u_pad_pix_d3 (
    .pad (pix_d[3]),
    .p2c (pix_d_core[3])
  );

  sg13g2_IOPadIn u_pad_pix_d4 (
    .pad (pix_d[4]),
    .p2c (pix_d_core[4])
  );

  sg13g2_IOPadIn u_pad_pix_d5 (
    .pad (pix_d[5]),
    .p2c (pix_d_core[5])
  );

  sg13g2_IOPadIn u_pad_pix_lval (
    .pad (pix_lval),
    .p2c (pix_lval_core)
  );

  sg13g2_IOPadIn u_pad_pix_fval (
    .pad (pix_fval),
    .p2c (pix_fval_core)
  );

  sg13g2_IOPadIn u_pad_lnk_ready (
    .pad (lnk_ready),
    .p2c (lnk_ready_core)
  );

  sg13g2_IOPadOut30mA u_pad_lnk_valid (
    .c2p (lnk_valid_core),
    .pad (lnk_valid)
  );

  sg13g2_IOPadOut30mA u_pad_lnk_d0 (
    .c2p (lnk_d_core[0]),
    .pad (lnk_d[0])
  );

  sg13g2_IOPadOut30mA u_pad_lnk_d1 (
    .c2p (lnk_d_core[1]),
    .pad (lnk_d[1])
  );

  sg13g2_IOPadOut30mA u_pad_lnk_fclk (
    .c2p (lnk_fclk_core),
    .pad (lnk_fclk)
  );

  sg13g2_IOPadOut30mA u_pad_lnk_d2 (
    .c2p (lnk_d_core[2]),
    .pad (lnk_d[2])
  );

  sg13g2_IOPadOut30mA u_pad_lnk_d3 (
    .c2p (lnk_d_core[3]),
    .pad (lnk_d[3])
  );

  // North edge

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n01 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n02 ();

  sg13g2_IOPadIn u_pad_lnk_clk (
    .pad (lnk_clk),
    .p2c (lnk_clk_core)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n04 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n05 ();

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadOut4mA u_pad_spi_miso (
    .c2p (spi_miso_core),
    .pad (spi_miso)
  );

  sg13g2_IOPadOut4mA u_pad_spi_irq (
    .c2p (spi_irq_core),
    .pad (spi_irq)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n11 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n12 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n13 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n14 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n15 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n16 ();

  // East edge

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e01 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e02 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e03 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e04 ();

  sg13g2_IOPadIn u_pad_scan_in0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  sg13g2_IOPadIn u_pad_scan_in1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  sg13g2_IOPadIn u_pad_scan_in2 (
    .pad (scan_in[2]),
    .p2c (scan_in_core[2])
  );

  sg13g2_IOPadIn u_pad_scan_in3 (
    .pad (scan_in[3]),
    .p2c (scan_in_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out0 (
    .c2p (scan_out_core[0]),
    .pad (scan_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out1 (
    .c2p (scan_out_core[1]),
    .pad (scan_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out2 (
    .c2p (scan_out_core[2]),
    .pad (scan_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out3 (
    .c2p (scan_out_core[3]),
    .pad (scan_out[3])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e13 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e14 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e15 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e16 ();

  // South edge

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s01 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s02 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s03 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s04 ();

  sg13g2_IOPadIn u_pad_sys_rst_n (
    .pad (sys_rst_n),
    .p2c (sys_rst_n_core)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s06 ();

  sg13g2_IOPadIn u_pad_sys_clk (
    .pad (sys_clk),
    .p2c (sys_clk_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s08 ();

  sg13g2_IOPadOut4mA u_pad_sys_frame_done (
    .c2p (sys_frame_done_core),
    .pad (sys_frame_done)
  );

  sg13g2_IOPadOut4mA u_pad_sys_error (
    .c2p (sys_error_core),
    .pad (sys_error)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s13 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s14 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s15 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s16 ();

  // Core

  wic_core u_core (
    .pix_clk        (pix_clk_core),
    .pix_d          (pix_d_core),
    .pix_lval       (pix_lval_core),
    .pix_fval       (pix_fval_core),
    .lnk_clk        (lnk_clk_core),
    .lnk_ready      (lnk_ready_core),
    .lnk_d          (lnk_d_core),
    .lnk_valid      (lnk_valid_core),
    .lnk_fclk       (lnk_fclk_core),
    .spi_sclk       (spi_sclk_core),
    .spi_cs_n       (spi_cs_n_core),
    .spi_mosi       (spi_mosi_core),
    .spi_miso       (spi_miso_core),
    .spi_irq        (spi_irq_core),
    .sys_clk        (sys_clk_core),
    .sys_rst_n      (sys_rst_n_core),
    .sys_frame_done (sys_frame_done_core),
    .sys_error      (sys_error_core),
    .test_mode      (test_mode_core),
    .scan_en        (scan_en_core),
    .scan_in        (scan_in_core),
    .scan_out       (scan_out_core)
  );

endmodule
