// Stream formatter for the chip testbench: takes the link at 50 MHz,
// rebuilds the tiles, checks their trailers and compares them with the
// expected stream

`timescale 1ns/1ps

module wic_formatter (
  output logic       lnk_clk,
  output logic       lnk_ready,
  input  logic       lnk_fclk,
  input  logic [3:0] lnk_d,
  input  logic       lnk_valid
);

  import wic_tb_pkg::*;

  localparam realtime HALF = 10.0;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_TILES = 1 << 15;

  // Expected stream; entries past the file are X
  logic [31:0] expected [0:MAX_WORDS-1];
  int expected_words = 0;
  int expected_tiles = 0;
  bit compare = 1'b0;

  // Checks start once the bench has seen reset act
  bit armed = 1'b0;
  // lnk_valid must be low while quiet is set
  bit quiet = 1'b0;

  // lnk_ready: 0 held high, 1 random with long low stretches, 2 held low,
  // 3 as 1 and also low for a long stretch from a random nibble of each
  // trailer
  int ready_mode = 0;
  int ready_left = 0;
  logic [1:0] ready_at_edge = '0;
  int ready_falls = 0;
  int trailer_falls = 0;
  int held_tile = -1;
  int hold_nibble = 0;
  int after_fall = 0;
  int most_after_fall = 0;

  // TILE_CHECK that header bit 17 must show when no stream is expected
  bit tile_check = 1'b0;

  // A downlink error: one bit of one nibble inverted as the formatter takes
  // it, for its framing and its check; the pins are still compared
  int flip_tile = -1;
  int flip_nibble = 0;
  logic [3:0] flip_mask = 4'h0;

  // Receive state
  int nibble_in_word = 0;
  logic [31:0] word = '0;
  int word_in_tile = 0;
  int tile_words = 0;
  int tile_base = 0;
  bit tile_bad = 1'b0;
  bit trailer = 1'b0;
  logic [31:0] crc = CRC_INIT;
  logic [31:0] pin_word = '0;
  int nibble_in_tile = 0;
  logic [31:0] header0 = '0;
  logic [31:0] header1 = '0;
  int nibbles = 0;
  int words = 0;
  int tiles = 0;
  int matched = 0;
  int cut = 0;
  int cut_word = 0;
  int cut_nibble = 0;
  bit cut_trailer = 1'b0;
  realtime last_nibble = 0.0;

  // The lnk_clk edge at whose sample the last nibble was taken, by number
  // and time
  int taken_rise = 0;
  realtime taken_edge = 0.0;

  // Trailers checked, and the tiles whose check failed
  int trailers = 0;
  int check_failures = 0;
  int failed_tile = -1;

  // Headers of the tiles received whole
  logic [31:0] header_log0 [0:MAX_TILES-1];
  logic [31:0] header_log1 [0:MAX_TILES-1];

  // lnk_clk can be held high after a rising edge. It resumes on the grid of
  // its free-running edges, so its phase against sys_clk never changes and
  // no edge of the two clocks ever falls in the same time step.
  bit stop = 1'b0;
  bit stopped = 1'b0;
  int rises = 0;
  realtime last_rise = 0.0;

  initial begin
    lnk_clk = 1'b0;
    #(3.3);
    forever begin
      #(HALF);
      lnk_clk = 1'b1;
      rises++;
      last_rise = $realtime;
      #(HALF);
      while (stop) begin
        stopped = 1'b1;
        #(2 * HALF);
      end
      stopped = 1'b0;
      lnk_clk = 1'b0;
    end
  end

  // Stops lnk_clk after the edge that launches the nibble that leaves
  // stop_left nibbles of the tile to send, itself included
  int stop_left = 0;

  // lnk_ready changes 1 ns after the rising edge; the value it had at each
  // edge is kept for the two-nibble rule
  initial begin
    lnk_ready = 1'b1;
    forever begin
      @(posedge lnk_clk);
      ready_at_edge = {ready_at_edge[0], lnk_ready};
      #(1.0);
      // lnk_fclk is lnk_clk forwarded without inversion
      if (armed && lnk_fclk !== 1'b1)
        fail($sformatf("lnk_fclk is %b 1 ns after a rising edge of lnk_clk", lnk_fclk));
      case (ready_mode)
        0: lnk_ready = 1'b1;
        2: lnk_ready = 1'b0;
        default: begin
          if (ready_mode == 3 && lnk_ready && in_trailer() && held_tile != tiles
              && nibble_in_word >= hold_nibble) begin
            lnk_ready = 1'b0;
            ready_falls++;
            trailer_falls++;
            after_fall = 0;
            held_tile = tiles;
            hold_nibble = $urandom_range(6, 0);
            ready_left = $urandom_range(900, 100);
          end else if (ready_left > 0) begin
            ready_left--;
          end else begin
            lnk_ready = ~lnk_ready;
            if (!lnk_ready) begin
              ready_falls++;
              after_fall = 0;
              if (in_trailer()) begin
                trailer_falls++;
                held_tile = tiles;
              end
            end
            if (lnk_ready)
              ready_left = $urandom_range(400, 1);
            else if ($urandom_range(2, 0) == 0)
              ready_left = $urandom_range(3, 0);
            else
              ready_left = $urandom_range(900, 100);
          end
        end
      endcase
    end
  end

  task automatic load(input string path, input int words_in_file, input int tiles_in_file);
    $readmemh(path, expected);
    expected_words = words_in_file;
    expected_tiles = tiles_in_file;
    compare = 1'b1;
  endtask

  task automatic restart();
    nibble_in_word = 0;
    word_in_tile = 0;
    tile_words = 0;
    tile_base = 0;
    tile_bad = 1'b0;
    trailer = 1'b0;
    crc = CRC_INIT;
    nibble_in_tile = 0;
    tiles = 0;
    words = 0;
    matched = 0;
    cut = 0;
    trailers = 0;
    check_failures = 0;
    failed_tile = -1;
    held_tile = -1;
  endtask

  // A tile received in part before a reset is dropped; returns 1 if there
  // was one, and keeps where it was cut
  function automatic bit drop_partial();
    bit partial = (nibble_in_word != 0) || (word_in_tile != 0);
    if (partial)
      cut++;
    cut_word = word_in_tile;
    cut_nibble = nibble_in_word;
    cut_trailer = in_trailer();
    nibble_in_word = 0;
    word_in_tile = 0;
    tile_bad = 1'b0;
    trailer = 1'b0;
    crc = CRC_INIT;
    nibble_in_tile = 0;
    return partial;
  endfunction

  // The next nibble belongs to the tile's trailer
  function automatic bit in_trailer();
    return trailer && word_in_tile >= 2 && word_in_tile == tile_words - 1;
  endfunction

  function automatic bit mid_tile();
    return (nibble_in_word != 0) || (word_in_tile != 0);
  endfunction

  function automatic bit done();
    return compare && tile_base >= expected_words && !mid_tile();
  endfunction

  // A formatter takes each nibble at the rising edge of lnk_fclk a period
  // after its launch. In a zero-delay simulation the transmitter's output
  // flops switch at that same edge, so a sample there would race: the bench
  // samples SAMPLE_EARLY before it. A link reset that clears lnk_valid before
  // then keeps the nibble from being taken, as at a real formatter, and one
  // that clears it later leaves the nibble taken. last_nibble keeps the
  // falling edge before the sample, half a period after the launch.
  localparam realtime SAMPLE_EARLY = 0.05;
  realtime fall = 0.0;

  always @(negedge lnk_fclk)
    if (armed) begin
      fall = $realtime;
      #(HALF - SAMPLE_EARLY);
      take();
    end

  task automatic take();
    logic [3:0] nibble;
    if (lnk_valid === 1'b0)
      return;
    if (lnk_valid !== 1'b1) begin
      fail($sformatf("lnk_valid is %b", lnk_valid));
      return;
    end
    if (quiet)
      fail("a nibble arrived while the link was held in reset");
    if (!ready_at_edge[1])
      fail("a nibble was launched although lnk_ready was low at the rising edge before; more than two nibbles after lnk_ready fell");
    if ($isunknown(lnk_d))
      fail($sformatf("lnk_d is %b with lnk_valid high", lnk_d));
    nibbles++;
    last_nibble = fall;
    taken_rise = rises + 1;
    taken_edge = $realtime + SAMPLE_EARLY;
    if (!lnk_ready) begin
      after_fall++;
      if (after_fall > most_after_fall)
        most_after_fall = after_fall;
    end
    nibble = lnk_d;
    if (tiles == flip_tile && nibble_in_tile == flip_nibble)
      nibble = nibble ^ flip_mask;
    if (!in_trailer())
      crc = crc_nibble(crc, nibble);
    nibble_in_tile++;
    if (stop_left > 0 && word_in_tile >= 2 && tile_words * 8 - nibble_in_tile == stop_left) begin
      stop = 1'b1;
      stop_left = 0;
    end
    word = {word[27:0], nibble};
    pin_word = {pin_word[27:0], lnk_d};
    nibble_in_word++;
    if (nibble_in_word == 8) begin
      nibble_in_word = 0;
      take_word(word, pin_word);
    end
  endtask

  task automatic take_word(input logic [31:0] value, input logic [31:0] pins);
    int bytes;
    logic [7:0] check;
    words++;
    if (word_in_tile == 0) begin
      header0 = value;
      if (value[31:16] !== SYNC_WORD)
        fail($sformatf("tile %0d: word 0 is 0x%08h, no sync word", tiles, value));
    end else if (word_in_tile == 1) begin
      bytes = value[15:8];
      check = header0[31:24] ^ header0[23:16] ^ header0[15:8] ^ header0[7:0]
            ^ value[31:24] ^ value[23:16] ^ value[15:8];
      if (value[7:0] !== check)
        fail($sformatf("tile %0d: header check 0x%02h, expected 0x%02h", tiles, value[7:0], check));
      if (value[19:18] !== 2'b00 || value[31:24] > 63 || bytes < 1 || bytes > 248)
        fail($sformatf("tile %0d: header word 1 0x%08h out of range", tiles, value));
      if (!compare && value[17] !== tile_check)
        fail($sformatf("tile %0d: header bit 17 is %b with TILE_CHECK %b", tiles, value[17], tile_check));
      header1 = value;
      trailer = value[17];
      tile_words = 2 + (bytes + 3) / 4 + int'(trailer);
    end else if (in_trailer()) begin
      trailers++;
      if (value !== crc) begin
        check_failures++;
        failed_tile = tiles;
        if (tiles != flip_tile)
          fail($sformatf("tile %0d: trailer 0x%08h, the tile's CRC is 0x%08h", tiles, value, crc));
      end
    end
    if (compare) begin
      if (tile_base + word_in_tile >= expected_words) begin
        fail($sformatf("word 0x%08h after the last expected word %0d", pins, expected_words));
      end else if (pins !== expected[tile_base + word_in_tile]) begin
        fail($sformatf("tile %0d word %0d (stream word %0d): seen 0x%08h, expected 0x%08h",
                       tiles, word_in_tile, tile_base + word_in_tile, pins,
                       expected[tile_base + word_in_tile]));
        tile_bad = 1'b1;
      end
    end
    word_in_tile++;
    if (word_in_tile >= 2 && word_in_tile == tile_words) begin
      if (tiles < MAX_TILES) begin
        header_log0[tiles] = header0;
        header_log1[tiles] = header1;
      end
      tiles++;
      if (compare && !tile_bad)
        matched++;
      tile_base += tile_words;
      word_in_tile = 0;
      tile_bad = 1'b0;
      trailer = 1'b0;
      crc = CRC_INIT;
      nibble_in_tile = 0;
    end
  endtask

  // Held reset: lnk_valid is checked on lnk_clk while it runs
  always @(negedge lnk_clk)
    if (armed && quiet && lnk_valid !== 1'b0)
      fail($sformatf("lnk_valid is %b while the link is held in reset", lnk_valid));

endmodule
