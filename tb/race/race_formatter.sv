// Stream formatter of the race bench: takes the link at each rising edge of lnk_fclk and
// logs every sample with the times at which the pins changed around it

`timescale 1ns/1ps

module race_formatter (
  input logic       lnk_clk,
  input logic       lnk_fclk,
  input logic [3:0] lnk_d,
  input logic       lnk_valid
);

  // Changes further than this from an edge are logged as none
  localparam realtime SPAN = 10.0;

  // Rising edges of lnk_clk at the pins, counted from 1
  longint lnk_edges = 0;

  always @(posedge lnk_clk)
    lnk_edges++;

  // Pin changes: index 4 is lnk_valid, 3 to 0 are lnk_d
  wire [4:0] pins = {lnk_valid, lnk_d};
  realtime last_change [5] = '{default: -1.0e9};
  realtime first_after [5] = '{default: -1.0};
  realtime sample_time = -1.0e9;

  for (genvar i = 0; i < 5; i++) begin : g_pin
    always @(pins[i]) begin
      if (first_after[i] < 0.0 && $realtime > sample_time)
        first_after[i] = $realtime;
      last_change[i] = $realtime;
    end
  end

  // Tile tracking on the value at the edge, for the bench's timing; the sweep is judged from
  // the log
  bit enabled = 1'b0;
  bit poisoned = 1'b0;
  int got = 0;
  int tile_len = 0;
  int tiles = 0;
  logic [31:0] word = '0;
  logic [31:0] header0 = '0;
  longint last_nibble_edge = 0;
  longint last_tile_edge = 0;

  task automatic drop();
    got = 0;
    tile_len = 0;
  endtask

  always @(posedge lnk_fclk) begin
    realtime now;
    logic valid;
    logic [3:0] data;
    realtime since [5];
    longint index;
    now = $realtime;
    valid = lnk_valid;
    data = lnk_d;
    index = lnk_edges;
    sample_time = now;
    for (int i = 0; i < 5; i++) begin
      since[i] = now - last_change[i];
      first_after[i] = -1.0;
    end
    if (enabled)
      track(valid, data, index);
    fork
      log_sample(now, index, valid, data, since);
    join_none
  end

  task automatic log_sample(input realtime now, input longint index, input logic valid,
                            input logic [3:0] data, input realtime since [5]);
    string line;
    #(SPAN);
    if (valid === 1'b0 && since[4] >= SPAN && first_after[4] < 0.0)
      return;
    line = $sformatf("race S %0d %0d %b %h", index, longint'(now * 1000.0), valid, data);
    for (int i = 4; i >= 0; i--)
      line = {line, $sformatf(" %0d %0d", span_ps(since[i]),
                              first_after[i] < 0.0 ? 10000 : span_ps(first_after[i] - now))};
    $display("%s", line);
  endtask

  function automatic longint span_ps(input realtime value);
    return value >= SPAN ? 10000 : longint'(value * 1000.0);
  endfunction

  task automatic track(input logic valid, input logic [3:0] data, input longint index);
    int bytes;
    if (valid === 1'b0)
      return;
    if (valid !== 1'b1 || $isunknown(data)) begin
      poisoned = 1'b1;
      return;
    end
    word = {word[27:0], data};
    got++;
    last_nibble_edge = index;
    if (got == 8) begin
      header0 = word;
      if (word[31:16] !== 16'hA5C3)
        poisoned = 1'b1;
    end else if (got == 16) begin
      bytes = word[15:8];
      if (bytes < 1 || bytes > 248)
        poisoned = 1'b1;
      tile_len = 8 * (2 + (bytes + 3) / 4 + (word[17] ? 1 : 0));
    end
    if (tile_len > 0 && got == tile_len) begin
      tiles++;
      last_tile_edge = index;
      got = 0;
      tile_len = 0;
    end
  endtask

endmodule
