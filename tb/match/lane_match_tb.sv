// The lane's RTL beside a reference lane (release 1.2's, modules renamed ref_*), outputs compared

`timescale 1ns/1ps

module lane_match_tb;

  logic        clk;
  logic        rst_n;
  logic        sd_start;
  logic [7:0]  cfg_budget;
  logic        sd_valid;
  logic [63:0] sd_data;
  logic        cb_ready;

  // Outputs of the lane under test and of the reference, in one vector each
  wire  [3:0]  scan_out;
  wire         sd_req;
  wire         sd_pull;
  wire         cb_valid;
  wire  [31:0] cb_data;
  wire         st_done;
  wire  [3:0]  st_plane;
  wire  [7:0]  st_bytes;
  wire  [3:0]  ref_scan_out;
  wire         ref_sd_req;
  wire         ref_sd_pull;
  wire         ref_cb_valid;
  wire  [31:0] ref_cb_data;
  wire         ref_st_done;
  wire  [3:0]  ref_st_plane;
  wire  [7:0]  ref_st_bytes;
  wire  [54:0] outputs;
  wire  [54:0] ref_outputs;

  assign outputs = {scan_out, sd_req, sd_pull, cb_valid, cb_data, st_done, st_plane, st_bytes};
  assign ref_outputs = {ref_scan_out, ref_sd_req, ref_sd_pull, ref_cb_valid, ref_cb_data, ref_st_done,
                        ref_st_plane, ref_st_bytes};

  wic_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'h0),
    .scan_out   (scan_out),
    .sd_req     (sd_req),
    .sd_start   (sd_start),
    .cfg_budget (cfg_budget),
    .sd_pull    (sd_pull),
    .sd_valid   (sd_valid),
    .sd_data    (sd_data),
    .cb_valid   (cb_valid),
    .cb_data    (cb_data),
    .cb_ready   (cb_ready),
    .st_done    (st_done),
    .st_plane   (st_plane),
    .st_bytes   (st_bytes)
  );

  ref_wic_lane reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'h0),
    .scan_out   (ref_scan_out),
    .sd_req     (ref_sd_req),
    .sd_start   (sd_start),
    .cfg_budget (cfg_budget),
    .sd_pull    (ref_sd_pull),
    .sd_valid   (sd_valid),
    .sd_data    (sd_data),
    .cb_valid   (ref_cb_valid),
    .cb_data    (ref_cb_data),
    .cb_ready   (cb_ready),
    .st_done    (ref_st_done),
    .st_plane   (ref_st_plane),
    .st_bytes   (ref_st_bytes)
  );

  initial begin
    clk = 1'b0;
    forever #(5.882) clk = ~clk;
  end

  // Run settings. A tile run grants when the lane asks and keeps cb_ready high with random
  // stalls; a random run raises sd_start, cfg_budget and cb_ready at random. Both return a
  // strip word exactly one cycle after each pull, as the strip reader does.
  string run;
  int seed;
  int cycles;
  int scale;
  int stall;
  bit pull_last;
  longint cycle = 0;
  longint mismatches = 0;
  int tiles = 0;

  function automatic logic [11:0] pixel();
    logic [11:0] step = 12'($urandom) >> scale;
    return $urandom_range(1, 0) ? 12'(2048 + step) : 12'(2048 - step);
  endfunction

  function automatic logic [63:0] strip_word();
    return {4'h0, pixel(), 4'h0, pixel(), 4'h0, pixel(), 4'h0, pixel()};
  endfunction

  initial begin
    if (!$value$plusargs("run=%s", run))
      run = "tiles";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200000;
    void'($urandom(seed));
    scale = 4;
    stall = 0;
    pull_last = 1'b0;
    sd_start = 1'b0;
    cfg_budget = 8'h0;
    sd_valid = 1'b0;
    sd_data = 64'h0;
    cb_ready = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (cycle < cycles) begin
      @(negedge clk);
      cycle++;
      if (outputs !== ref_outputs) begin
        mismatches++;
        if (mismatches <= 10)
          $display("MATCH FAIL at cycle %0d: outputs %h, reference %h", cycle, outputs, ref_outputs);
      end
      if (ref_st_done === 1'b1)
        tiles++;

      // Strip word for the pull of the cycle before
      sd_valid = pull_last;
      sd_data = pull_last ? strip_word() : {$urandom, $urandom};
      pull_last = (ref_sd_pull === 1'b1);

      if (run == "tiles") begin
        sd_start = (ref_sd_req === 1'b1) && ($urandom_range(4, 0) == 0);
        if (sd_start)
          scale = $urandom_range(11, 0);
        cfg_budget = ($urandom_range(3, 0) == 0) ? 8'hff : 8'($urandom);
        if (stall > 0) begin
          stall--;
          cb_ready = 1'b0;
        end else begin
          cb_ready = ($urandom_range(7, 0) != 0);
          if ($urandom_range(300, 0) == 0)
            stall = $urandom_range(80, 5);
        end
        rst_n = ($urandom_range(20000, 0) != 0);
      end else begin
        sd_start = ($urandom_range(3, 0) == 0);
        cfg_budget = 8'($urandom);
        cb_ready = ($urandom_range(3, 0) != 0);
        rst_n = ($urandom_range(20000, 0) != 0);
      end
      if (!rst_n)
        pull_last = 1'b0;
    end

    $display("run %s, seed %0d: %0d cycles, %0d tiles, %0d cycles with outputs apart", run, seed, cycle,
             tiles, mismatches);
    if (tiles == 0)
      $display("MATCH FAIL: no tile was coded");
    else if (mismatches == 0)
      $display("MATCH PASS");
    $finish;
  end

endmodule
