// Roscoff-WIC coder lane testbench

`timescale 1ns/1ps

module wic_lane_tb;

  localparam int MAX_TILES = 1024;
  localparam string CASES = "tests/cases/";

  // Coding stops as soon as the budget is full, so a tile that spends its budget has only
  // the close left once its last word is taken, and the close takes at most 50 cycles.
  localparam int CLOSE_CYCLES = 50;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  wire         sd_req;
  logic        sd_start;
  logic [7:0]  cfg_budget;
  wire         sd_pull;
  logic        sd_valid;
  logic [63:0] sd_data;
  wire         cb_valid;
  wire  [31:0] cb_data;
  logic        cb_ready;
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
    $display("BENCH FAIL at cycle %0d (%0.3f ns): %s", cycle, $realtime, what);
    if (errors >= 12) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // Case: for each tile its budget word and 64 strip words; the expected
  // plane and bytes word and the payload words
  logic [63:0] in_words [0:65*MAX_TILES-1];
  logic [31:0] exp_words [0:64*MAX_TILES-1];
  logic [31:0] count_file [0:0];
  int tile_count = 0;
  int exp_first [MAX_TILES];

  task automatic load_case(input string name);
    int index = 0;
    count_file[0] = 32'h0;
    $readmemh({CASES, name, ".count.hex"}, count_file);
    tile_count = count_file[0];
    if (tile_count < 1 || tile_count > MAX_TILES) begin
      fail($sformatf("case %s: cannot read its tile count", name));
      $finish;
    end
    $readmemh({CASES, name, ".in.hex"}, in_words);
    $readmemh({CASES, name, ".exp.hex"}, exp_words);
    for (int t = 0; t < tile_count; t++) begin
      exp_first[t] = index;
      index += 1 + (int'(exp_words[index][7:0]) + 3) / 4;
    end
    $display("case %s: %0d tiles, %0d expected words", name, tile_count, index);
  endtask

  // Run settings
  string test;
  string case_name = "lane_basic";
  bit random_ready = 1'b0;
  bit random_grant = 1'b0;
  bit junk = 1'b0;
  int trickle = 0;
  int reset_tile = 0;
  int reset_after = 0;
  int reset_words = 0;

  // Lane state as the bench sees it
  bit in_tile = 1'b0;
  int tile = 0;
  int pulls = 0;
  int taken = 0;
  longint start_cycle = 0;
  longint last_taken = 0;
  int most_cycles = 0;
  int spent_tiles = 0;
  int most_close = 0;
  int grant_wait = 0;
  bit req_seen = 1'b0;
  bit pull_last = 1'b0;
  int pull_word = 0;
  bit hold_last = 1'b0;
  logic [31:0] data_last = '0;
  bit done_last = 1'b0;
  int resets = 0;

  // Every port is sampled and driven at the falling edge of clk: outputs
  // launched at a rising edge are read half a cycle later, and inputs are
  // stable at the next rising edge.
  task automatic lane_cycle();
    logic req = sd_req;
    logic pull = sd_pull;
    logic valid = cb_valid;
    logic [31:0] word = cb_data;
    logic done = st_done;
    logic [3:0] plane = st_plane;
    logic [7:0] bytes = st_bytes;
    logic [31:0] expect_header;
    int words;
    int pulled = 0;

    if ($isunknown({req, pull, valid, done}))
      fail($sformatf("control output unknown: sd_req %b sd_pull %b cb_valid %b st_done %b",
                     req, pull, valid, done));

    // sd_req: low in a tile, and once high it stays until sd_start
    if (in_tile && req === 1'b1 && cycle > start_cycle)
      fail($sformatf("sd_req high in tile %0d, granted at cycle %0d", tile, start_cycle));
    if (!in_tile && req_seen && req !== 1'b1)
      fail("sd_req fell before sd_start");
    if (!in_tile && req === 1'b1)
      req_seen = 1'b1;

    // Pulls: only in a tile, 64 exactly
    if (pull === 1'b1) begin
      if (!in_tile)
        fail("sd_pull outside a tile");
      else if (pulls == 64)
        fail($sformatf("tile %0d: a 65th sd_pull", tile));
      pulls++;
      pulled = 65 * tile + pulls;
    end

    // Coded words: held while not taken
    if (hold_last && (valid !== 1'b1 || word !== data_last))
      fail($sformatf("tile %0d: cb_valid %b cb_data 0x%08h after an untaken word 0x%08h",
                     tile, valid, word, data_last));
    if (valid === 1'b1 && !in_tile)
      fail("cb_valid outside a tile");

    // End of tile
    if (done_last && done === 1'b1)
      fail("st_done high for more than one cycle");
    if (done === 1'b1) begin
      if (!in_tile) begin
        fail("st_done outside a tile");
      end else begin
        expect_header = exp_words[exp_first[tile]];
        words = (int'(expect_header[7:0]) + 3) / 4;
        if ({plane, bytes} !== {expect_header[11:8], expect_header[7:0]})
          fail($sformatf("tile %0d: st_plane %0d st_bytes %0d, expected %0d and %0d",
                         tile, plane, bytes, expect_header[11:8], expect_header[7:0]));
        if (taken != words)
          fail($sformatf("tile %0d: st_done after %0d payload words, expected %0d", tile, taken, words));
        if (pulls != 64)
          fail($sformatf("tile %0d: %0d pulls, 64 expected", tile, pulls));
        if (expect_header[7:0] == in_words[65 * tile][7:0]) begin
          spent_tiles++;
          if (cycle - last_taken > most_close)
            most_close = int'(cycle - last_taken);
          if (cycle - last_taken > CLOSE_CYCLES)
            fail($sformatf("tile %0d spent its %0d bytes, st_done %0d cycles after its last word",
                           tile, expect_header[7:0], cycle - last_taken));
        end
        if (req === 1'b1)
          fail("sd_req high in the cycle of st_done");
        if (valid === 1'b1)
          fail("cb_valid high in the cycle of st_done");
        if (cycle - start_cycle > most_cycles)
          most_cycles = int'(cycle - start_cycle);
        if (!random_ready && trickle == 0 && cycle - start_cycle > 4096)
          fail($sformatf("tile %0d took %0d cycles, at most 4096 allowed", tile, cycle - start_cycle));
        in_tile = 1'b0;
        req_seen = 1'b0;
        tile++;
        grant_wait = random_grant ? $urandom_range(12, 0) : 1;
      end
    end
    done_last = (done === 1'b1);

    // Strip word for the pull of the cycle before
    if (pull_last) begin
      sd_valid = 1'b1;
      sd_data = in_words[pull_word];
    end else begin
      sd_valid = 1'b0;
      sd_data = junk ? {$urandom, $urandom} : 64'h0;
    end
    pull_last = (pull === 1'b1) && in_tile;
    pull_word = pulled;

    // Packer side
    if (trickle > 0)
      cb_ready = (cycle - start_cycle) % trickle == 0;
    else
      cb_ready = random_ready ? ($urandom_range(3, 0) != 0 && !stalled()) : 1'b1;
    if (valid === 1'b1 && in_tile && cb_ready) begin
      words = (int'(exp_words[exp_first[tile]][7:0]) + 3) / 4;
      if (taken >= words)
        fail($sformatf("tile %0d: payload word %0d of %0d", tile, taken, words));
      else if (word !== exp_words[exp_first[tile] + 1 + taken])
        fail($sformatf("tile %0d payload word %0d: seen 0x%08h, expected 0x%08h",
                       tile, taken, word, exp_words[exp_first[tile] + 1 + taken]));
      taken++;
      last_taken = cycle;
    end
    hold_last = (valid === 1'b1) && in_tile && !cb_ready;
    data_last = word;

    // Grant
    sd_start = 1'b0;
    cfg_budget = junk ? 8'($urandom) : 8'h0;
    if (!in_tile && req === 1'b1 && tile < tile_count) begin
      if (grant_wait > 0) begin
        grant_wait--;
      end else begin
        sd_start = 1'b1;
        cfg_budget = in_words[65 * tile][7:0];
        in_tile = 1'b1;
        start_cycle = cycle;
        pulls = 0;
        taken = 0;
      end
    end
    cycle++;
  endtask

  // Long stretches of cb_ready low now and then
  int stall_left = 0;

  function automatic bit stalled();
    if (stall_left > 0) begin
      stall_left--;
      return 1'b1;
    end
    if ($urandom_range(200, 0) == 0)
      stall_left = $urandom_range(60, 5);
    return 1'b0;
  endfunction

  task automatic reset_lane(input int cycles);
    rst_n = 1'b0;
    sd_start = 1'b0;
    sd_valid = 1'b0;
    cb_ready = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    in_tile = 1'b0;
    req_seen = 1'b0;
    pull_last = 1'b0;
    hold_last = 1'b0;
    done_last = 1'b0;
    grant_wait = 1;
  endtask

  task automatic run();
    longint last_progress = 0;
    int last_tile = -1;
    while (tile < tile_count) begin
      @(negedge clk);
      if (tile == reset_tile && in_tile &&
          (reset_words > 0 ? taken == reset_words : cycle - start_cycle == reset_after)) begin
        $display("reset in tile %0d at %0d cycles after its grant, %0d pulls, %0d payload words taken",
                 tile, cycle - start_cycle, pulls, taken);
        reset_lane(3);
        resets++;
        reset_tile = (resets < 3) ? reset_tile + 2 : -1;
        reset_after = 20;
        reset_words = (resets == 2) ? 8 : 0;
        continue;
      end
      lane_cycle();
      if (tile != last_tile) begin
        last_tile = tile;
        last_progress = cycle;
      end
      if (cycle - last_progress > 40000) begin
        fail($sformatf("watchdog: tile %0d not done after 40000 cycles", tile));
        $finish;
      end
    end
    repeat (50) begin
      @(negedge clk);
      lane_cycle();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    random_ready = 1'b0;
    random_grant = 1'b0;
    junk = 1'b0;
    reset_tile = -1;
    case (test)
      "basic": ;
      "budget": case_name = "lane_budget";
      "bounds": case_name = "lane_bounds";
      "backpressure": begin
        random_ready = 1'b1;
        random_grant = 1'b1;
        junk = 1'b1;
      end
      "drain": begin
        case_name = "lane_drain";
        trickle = 24;
      end
      "reset": begin
        reset_tile = 1;
        reset_after = 700;
      end
      default: begin
        fail($sformatf("unknown run %s", test));
        $finish;
      end
    endcase
    $display("run %s, clk period %0.3f ns", test, period);
    load_case(case_name);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    sd_start = 1'b0;
    cfg_budget = 8'h0;
    sd_valid = 1'b0;
    sd_data = 64'h0;
    cb_ready = 1'b0;
    rst_n = 1'b1;
    #(0.5);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    grant_wait = 1;
    run();
    if (test == "reset" && resets != 3)
      fail($sformatf("%0d resets made, 3 planned", resets));
    $display("%0d tiles compared, most cycles from sd_start to st_done %0d", tile, most_cycles);
    $display("%0d tiles spent their budget, most cycles from the last word to st_done %0d", spent_tiles,
             most_close);
    if (spent_tiles == 0)
      fail("no tile spent its budget, so the close went unchecked");
    if (test == "basic")
      $display("FIGURE tile_cycles %0d", most_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
