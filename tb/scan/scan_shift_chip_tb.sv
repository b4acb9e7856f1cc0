// Scan shift through the chip's four chains

`timescale 1ns/1ps

module scan_shift_chip_tb;

  logic       sys_clk;
  logic       sys_rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  wire  [3:0] lnk_d;
  wire        lnk_valid;
  wire        lnk_fclk;
  wire        spi_miso;
  wire        spi_irq;
  wire        sys_frame_done;
  wire        sys_error;

  // The other clocks stay low: in test mode every domain runs on sys_clk
  wic_chip dut (
    .pix_clk        (1'b0),
    .pix_d          (6'd0),
    .pix_lval       (1'b0),
    .pix_fval       (1'b0),
    .lnk_clk        (1'b0),
    .lnk_ready      (1'b1),
    .lnk_d          (lnk_d),
    .lnk_valid      (lnk_valid),
    .lnk_fclk       (lnk_fclk),
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .spi_irq        (spi_irq),
    .sys_clk        (sys_clk),
    .sys_rst_n      (sys_rst_n),
    .sys_frame_done (sys_frame_done),
    .sys_error      (sys_error),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clock, 25 MHz unless +period_ns says otherwise, and the strobe of the scan
  // pins a quarter period before each rising edge
  realtime period;
  logic    strobe;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 40.0;
    sys_clk = 1'b0;
    strobe = 1'b0;
    forever begin
      #(period / 4) strobe = 1'b1;
      #(period / 4);
      sys_clk = 1'b1;
      strobe = 1'b0;
      #(period / 2) sys_clk = 1'b0;
    end
  end

  logic start;
  logic done;
  int   errors;

  scan_shifter u_shifter (
    .strobe   (strobe),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  // Shift mode, a reset of four cycles, then the patterns
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    sys_rst_n = 1'b0;
    start = 1'b0;
    repeat (4) @(negedge sys_clk);
    sys_rst_n = 1'b1;
    repeat (2) @(negedge sys_clk);
    start = 1'b1;
    wait (done === 1'b1);
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $fatal(1, "SCAN FAIL: %0d mismatches", errors);
  end

endmodule
