// Coder lane: coding stops as soon as the byte budget is full

`timescale 1ns/1ps

module wic_lane_finish_tb;

  localparam int MAX_TILES = 1024;
  localparam string CASES = "tests/cases/";

  // A tile whose budget is a whole number of words pushes its last word as the budget fills.
  // The coder then drains its three visits and the packer its FIFO, well inside this bound.
  localparam int FINISH_CYCLES = 24;

  logic        clk;
  logic        rst_n;
  logic        sd_start;
  logic [7:0]  cfg_budget;
  logic        sd_valid;
  logic [63:0] sd_data;
  logic        cb_ready;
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

  realtime period;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 11.764;
    clk = 1'b0;
    #(1.0);
    forever #(period / 2) clk = ~clk;
  end

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, what);
  endfunction

  // Case files, as the lane testbench reads them
  logic [63:0] in_words [0:65*MAX_TILES-1];
  logic [31:0] exp_words [0:64*MAX_TILES-1];
  logic [31:0] count_file [0:0];
  int tile_count;
  int exp_first [MAX_TILES];
  string case_name;

  task automatic load_case();
    int index = 0;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "lane_budget";
    count_file[0] = 32'h0;
    $readmemh({CASES, case_name, ".count.hex"}, count_file);
    tile_count = count_file[0];
    if (tile_count < 1 || tile_count > MAX_TILES) begin
      fail($sformatf("case %s: cannot read its tile count", case_name));
      $finish;
    end
    $readmemh({CASES, case_name, ".in.hex"}, in_words);
    $readmemh({CASES, case_name, ".exp.hex"}, exp_words);
    for (int t = 0; t < tile_count; t++) begin
      exp_first[t] = index;
      index += 1 + (int'(exp_words[index][7:0]) + 3) / 4;
    end
  endtask

  // One tile: grant, strip words one cycle after each pull, payload taken at once
  int checked = 0;

  task automatic run_tile(input int tile);
    logic [31:0] header = exp_words[exp_first[tile]];
    logic [7:0] budget = in_words[65 * tile][7:0];
    int words = (int'(header[7:0]) + 3) / 4;
    int pulls = 0;
    int taken = 0;
    longint last_word = -1;
    bit pull_last = 1'b0;
    bit whole = (header[7:0] == budget) && (budget[1:0] == 2'b00);

    while (sd_req !== 1'b1) begin
      @(negedge clk);
      cycle++;
    end
    sd_start = 1'b1;
    cfg_budget = budget;
    forever begin
      @(negedge clk);
      cycle++;
      sd_start = 1'b0;
      sd_valid = pull_last;
      sd_data = pull_last ? in_words[65 * tile + pulls] : 64'h0;
      pull_last = (sd_pull === 1'b1);
      if (pull_last)
        pulls++;
      if (cb_valid === 1'b1) begin
        if (taken >= words)
          fail($sformatf("tile %0d: payload word %0d of %0d", tile, taken, words));
        else if (cb_data !== exp_words[exp_first[tile] + 1 + taken])
          fail($sformatf("tile %0d payload word %0d: 0x%08h, expected 0x%08h", tile, taken, cb_data,
                         exp_words[exp_first[tile] + 1 + taken]));
        taken++;
        last_word = cycle;
      end
      if (st_done === 1'b1)
        break;
      if (last_word >= 0 && cycle - last_word > 8192) begin
        fail($sformatf("tile %0d: no st_done", tile));
        $finish;
      end
    end
    if ({st_plane, st_bytes} !== header[11:0] || taken != words)
      fail($sformatf("tile %0d: st_plane %0d st_bytes %0d after %0d words, expected %0d, %0d and %0d",
                     tile, st_plane, st_bytes, taken, header[11:8], header[7:0], words));
    if (whole) begin
      checked++;
      if (cycle - last_word > FINISH_CYCLES)
        fail($sformatf("tile %0d: st_done %0d cycles after the word that filled the budget",
                       tile, cycle - last_word));
    end
  endtask

  initial begin
    load_case();
    sd_start = 1'b0;
    cfg_budget = 8'h0;
    sd_valid = 1'b0;
    sd_data = 64'h0;
    cb_ready = 1'b1;
    rst_n = 1'b1;
    #(0.5);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (int t = 0; t < tile_count; t++)
      run_tile(t);
    $display("case %s: %0d tiles, %0d of them ended at a full budget of whole words", case_name,
             tile_count, checked);
    if (checked == 0)
      fail("no tile ended at a full budget of whole words");
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
