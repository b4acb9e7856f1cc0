// Stream formatter for the chip testbench: takes the link at 50 MHz,
// rebuilds the tiles and compares them with the expected stream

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

  // lnk_ready: 0 held high, 1 random with long low stretches, 2 held low
  int ready_mode = 0;
  int ready_left = 0;
  logic [1:0] ready_at_edge = '0;
  int ready_falls = 0;
  int after_fall = 0;
  int most_after_fall = 0;

  // Receive state
  int nibble_in_word = 0;
  logic [31:0] word = '0;
  int word_in_tile = 0;
  int tile_words = 0;
  int tile_base = 0;
  bit tile_bad = 1'b0;
  logic [31:0] header0 = '0;
  logic [31:0] header1 = '0;
  int nibbles = 0;
  int words = 0;
  int tiles = 0;
  int matched = 0;
  int cut = 0;
  realtime last_nibble = 0.0;

  // Headers of the tiles received whole
  logic [31:0] header_log0 [0:MAX_TILES-1];
  logic [31:0] header_log1 [0:MAX_TILES-1];

  initial begin
    lnk_clk = 1'b0;
    #(3.3);
    forever #(HALF) lnk_clk = ~lnk_clk;
  end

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
          if (ready_left > 0) begin
            ready_left--;
          end else begin
            lnk_ready = ~lnk_ready;
            if (!lnk_ready) begin
              ready_falls++;
              after_fall = 0;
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
    tiles = 0;
    words = 0;
    matched = 0;
    cut = 0;
  endtask

  // A tile received in part before a reset is dropped; returns 1 if there
  // was one
  function automatic bit drop_partial();
    bit partial = (nibble_in_word != 0) || (word_in_tile != 0);
    if (partial)
      cut++;
    nibble_in_word = 0;
    word_in_tile = 0;
    tile_bad = 1'b0;
    return partial;
  endfunction

  function automatic bit mid_tile();
    return (nibble_in_word != 0) || (word_in_tile != 0);
  endfunction

  function automatic bit done();
    return compare && tile_base >= expected_words && !mid_tile();
  endfunction

  // In a zero-delay simulation lnk_fclk and the transmitter's output flops
  // switch on the same rising edge, so a sample at that edge would race. The
  // nibble is taken at the falling edge of lnk_fclk instead, which sees the
  // value launched at the rising edge before it, the one a real formatter
  // takes a full period later.
  always @(negedge lnk_fclk)
    if (armed)
      take();

  task automatic take();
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
    last_nibble = $realtime;
    if (!lnk_ready) begin
      after_fall++;
      if (after_fall > most_after_fall)
        most_after_fall = after_fall;
    end
    word = {word[27:0], lnk_d};
    nibble_in_word++;
    if (nibble_in_word == 8) begin
      nibble_in_word = 0;
      take_word(word);
    end
  endtask

  task automatic take_word(input logic [31:0] value);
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
      if (value[19:17] !== 3'b000 || value[31:24] > 63 || bytes < 1 || bytes > 248)
        fail($sformatf("tile %0d: header word 1 0x%08h out of range", tiles, value));
      header1 = value;
      tile_words = 2 + (bytes + 3) / 4;
    end
    if (compare) begin
      if (tile_base + word_in_tile >= expected_words) begin
        fail($sformatf("word 0x%08h after the last expected word %0d", value, expected_words));
      end else if (value !== expected[tile_base + word_in_tile]) begin
        fail($sformatf("tile %0d word %0d (stream word %0d): seen 0x%08h, expected 0x%08h",
                       tiles, word_in_tile, tile_base + word_in_tile, value,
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
    end
  endtask

  // Held reset: lnk_valid is checked on lnk_clk, which never stops
  always @(negedge lnk_clk)
    if (armed && quiet && lnk_valid !== 1'b0)
      fail($sformatf("lnk_valid is %b while the link is held in reset", lnk_valid));

endmodule
