// Outputs known after reset: every clock running, inputs idle, four-state from all-X

`timescale 1ns/1ps

module xcheck_chip_tb;

  logic       sys_clk;
  logic       pix_clk;
  logic       lnk_clk;
  logic       spi_sclk;
  logic       sys_rst_n;
  wire  [3:0] lnk_d;
  wire        lnk_valid;
  wire        lnk_fclk;
  wire        spi_miso;
  wire        spi_irq;
  wire        sys_frame_done;
  wire        sys_error;
  wire  [3:0] scan_out;

  // Idle inputs: no frame, no SPI transfer, the formatter ready, functional mode
  wic_chip dut (
    .pix_clk        (pix_clk),
    .pix_d          (6'd0),
    .pix_lval       (1'b0),
    .pix_fval       (1'b0),
    .lnk_clk        (lnk_clk),
    .lnk_ready      (1'b1),
    .lnk_d          (lnk_d),
    .lnk_valid      (lnk_valid),
    .lnk_fclk       (lnk_fclk),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .spi_irq        (spi_irq),
    .sys_clk        (sys_clk),
    .sys_rst_n      (sys_rst_n),
    .sys_frame_done (sys_frame_done),
    .sys_error      (sys_error),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // Free-running clocks with unrelated phases
  initial begin
    sys_clk = 1'b0;
    #1.3;
    forever #(11.764 / 2) sys_clk = ~sys_clk;
  end

  initial begin
    pix_clk = 1'b0;
    #7.1;
    forever #(47.058 / 2) pix_clk = ~pix_clk;
  end

  initial begin
    lnk_clk = 1'b0;
    #3.7;
    forever #(20.0 / 2) lnk_clk = ~lnk_clk;
  end

  initial begin
    spi_sclk = 1'b0;
    #11.9;
    forever #(100.0 / 2) spi_sclk = ~spi_sclk;
  end

  wire [13:0] outputs = {lnk_d, lnk_valid, lnk_fclk, spi_miso, spi_irq, sys_frame_done, sys_error, scan_out};

  function automatic string describe(logic [13:0] value);
    return $sformatf("lnk_d %b lnk_valid %b lnk_fclk %b spi_miso %b spi_irq %b sys_frame_done %b sys_error %b scan_out %b",
                     value[13:10], value[9], value[8], value[7], value[6], value[5], value[4], value[3:0]);
  endfunction

  // Checks from the release of reset on: at every change of an output and at every
  // edge of sys_clk, so that an output that stays unknown is caught too
  bit armed = 1'b0;
  int errors = 0;
  int checks = 0;
  int fclk_rises = 0;
  int lnk_rises = 0;

  task automatic check_outputs(string when);
    checks++;
    if ($isunknown(outputs)) begin
      errors++;
      if (errors <= 12)
        $display("XCHECK FAIL at %0.3f ns (%s): %s", $realtime, when, describe(outputs));
    end
  endtask

  always @(outputs)
    if (armed)
      check_outputs("output change");

  always @(sys_clk)
    if (armed)
      check_outputs("sys_clk edge");

  always @(posedge lnk_fclk)
    if (armed)
      fclk_rises++;

  always @(posedge lnk_clk)
    if (armed)
      lnk_rises++;

  // Reset with every clock running, then a window of sys_clk cycles
  realtime reset_ns;
  int cycles;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 250.0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    // A zero length leaves sys_rst_n high from the start, which no output survives
    sys_rst_n = reset_ns > 0.0 ? 1'b0 : 1'b1;
    #(reset_ns);
    sys_rst_n = 1'b1;
    armed = 1'b1;
    check_outputs("release");
    repeat (cycles) @(posedge sys_clk);
    armed = 1'b0;

    // lnk_fclk is lnk_clk forwarded, so it must toggle as often
    if (fclk_rises < lnk_rises - 1) begin
      errors++;
      $display("XCHECK FAIL: lnk_fclk rose %0d times against %0d rises of lnk_clk", fclk_rises, lnk_rises);
    end
    $display("xcheck: reset %0.1f ns, %0d sys_clk cycles after release, %0d checks, lnk_fclk rose %0d times",
             reset_ns, cycles, checks, fclk_rises);
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $fatal(1, "XCHECK FAIL: %0d checks saw an unknown output", errors);
  end

endmodule
