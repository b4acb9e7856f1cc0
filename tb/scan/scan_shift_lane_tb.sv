// Scan shift through the lane's four segments

`timescale 1ns/1ps

module scan_shift_lane_tb;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  wire         sd_req;
  wire         sd_pull;
  wire         cb_valid;
  wire  [31:0] cb_data;
  wire         st_done;
  wire  [3:0]  st_plane;
  wire  [7:0]  st_bytes;

  wic_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .sd_req     (sd_req),
    .sd_start   (1'b0),
    .cfg_budget (8'd0),
    .sd_pull    (sd_pull),
    .sd_valid   (1'b0),
    .sd_data    (64'd0),
    .cb_valid   (cb_valid),
    .cb_data    (cb_data),
    .cb_ready   (1'b0),
    .st_done    (st_done),
    .st_plane   (st_plane),
    .st_bytes   (st_bytes)
  );

  // Shift clock, 25 MHz unless +period_ns says otherwise, and the strobe of the scan
  // pins a quarter period before each rising edge
  realtime period;
  logic    strobe;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 40.0;
    clk = 1'b0;
    strobe = 1'b0;
    forever begin
      #(period / 4) strobe = 1'b1;
      #(period / 4);
      clk = 1'b1;
      strobe = 1'b0;
      #(period / 2) clk = 1'b0;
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
    rst_n = 1'b0;
    start = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b1;
    wait (done === 1'b1);
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $fatal(1, "SCAN FAIL: %0d mismatches", errors);
  end

endmodule
