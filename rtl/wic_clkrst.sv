// Test-mode clock selection and reset synchronisers for every clock domain

module wic_clkrst (
  input  logic sys_clk,
  input  logic pix_clk_in,
  input  logic lnk_clk_in,
  input  logic spi_sclk_in,
  input  logic test_mode,
  input  logic sys_rst_n,
  input  logic spi_cs_n,
  input  logic pix_clear,
  input  logic lnk_clear,

  output logic clk,
  output logic pix_clk,
  output logic lnk_clk,
  output logic spi_sclk,

  output logic rst_n,
  output logic pix_rst_n,
  output logic lnk_rst_n,
  output logic lnk_soft_rst_n,
  output logic spi_rst_n,
  output logic spi_handshake_rst_n
);

  assign clk = sys_clk;

  // Clock muxes, sys_clk in test mode

  wic_clkmux u_pix_clkmux (
    .clk_func    (pix_clk_in),
    .clk_test    (sys_clk),
    .select_test (test_mode),
    .clk_out     (pix_clk)
  );

  wic_clkmux u_lnk_clkmux (
    .clk_func    (lnk_clk_in),
    .clk_test    (sys_clk),
    .select_test (test_mode),
    .clk_out     (lnk_clk)
  );

  wic_clkmux u_spi_clkmux (
    .clk_func    (spi_sclk_in),
    .clk_test    (sys_clk),
    .select_test (test_mode),
    .clk_out     (spi_sclk)
  );

  // Reset synchronisers

  logic pix_async_rst_n;
  logic lnk_soft_release_n;

  // The CTRL bits hold scan data while shifting, so test mode keeps them off
  // the synchronisers, where the pixel one would otherwise clear part of a chain.
  // The link reset is taken on lnk_clk edges, so that it never lands on the edge
  // where the formatter takes a tile's last nibble.
  assign pix_async_rst_n    = sys_rst_n && (test_mode || !pix_clear);
  assign lnk_soft_release_n = sys_rst_n && (test_mode || !lnk_clear);

  wic_rst_sync u_sys_rst_sync (
    .clk         (clk),
    .async_rst_n (sys_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (sys_rst_n),
    .rst_n       (rst_n)
  );

  wic_rst_sync u_pix_rst_sync (
    .clk         (pix_clk),
    .async_rst_n (pix_async_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (sys_rst_n),
    .rst_n       (pix_rst_n)
  );

  wic_rst_sync u_lnk_rst_sync (
    .clk         (lnk_clk),
    .async_rst_n (sys_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (sys_rst_n),
    .rst_n       (lnk_rst_n)
  );

  wic_soft_rst_sync u_lnk_soft_rst_sync (
    .clk         (lnk_clk),
    .rst_n_in    (sys_rst_n),
    .release_n   (lnk_soft_release_n),
    .test_mode   (test_mode),
    .test_rst_n  (sys_rst_n),
    .rst_n       (lnk_soft_rst_n)
  );

  // SPI resets
  // spi_sclk does not run between transfers, so the transfer state is reset
  // straight from spi_cs_n and the handshake from the reset pin, without a
  // synchroniser.

  assign spi_rst_n           = sys_rst_n && (test_mode || !spi_cs_n);
  assign spi_handshake_rst_n = sys_rst_n;

endmodule
