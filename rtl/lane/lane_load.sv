// Tile loader: pulls the 64 strip words and writes them as interleaved tile words

// An even row is pulled at one word a cycle and pushed into the wavelet's ring, which
// serves as a row buffer while the wavelet is idle. An odd row is pulled every other
// cycle, and each of its words is paired with the word above it, which then sits in the
// ring's place 3, to write two tile words, each a 2x2 block; the ring then moves on by one.
// Pixels are level shifted on the way (p - 2048).

module lane_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        sd_pull,
  input  logic        sd_valid,
  input  logic [63:0] sd_data,
  output logic        row_push,
  output logic        row_pop,
  output logic [47:0] row_in,
  input  logic [47:0] row_out,
  output logic        done,
  output logic        mem_write,
  output logic [5:0]  mem_address,
  output logic [63:0] mem_write_data
);

  // Pull schedule: per row pair four even pulls, then four odd pulls every other cycle
  logic       running;
  logic [2:0] pair;
  logic [3:0] slot;
  logic       pull_now;

  assign pull_now = running && ((slot < 4'd4) || !slot[0]);

  // Control clock, from the grant to the last tile word
  logic fresh;
  logic second;
  logic control_clk;

  wic_clkgate u_control_gate (
    .clk         (clk),
    .enable      (start || running || sd_pull || sd_valid || fresh || second),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pair    <= '0;
      slot    <= '0;
      sd_pull <= 1'b0;
    end else begin
      sd_pull <= pull_now;
      if (start) begin
        running <= 1'b1;
        pair    <= '0;
        slot    <= '0;
      end else if (running) begin
        if (slot != 4'd11) begin
          slot <= slot + 4'd1;
        end else begin
          slot <= '0;
          pair <= pair + 3'd1;
          if (pair == 3'd7) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // Capture flops: no mux in front, clocked only when a strip word arrives
  logic        capture_clk;
  logic [47:0] capture;
  logic [5:0]  capture_index;
  logic [5:0]  receive_count;

  wic_clkgate u_capture_gate (
    .clk         (clk),
    .enable      (sd_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture       <= '0;
      capture_index <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        capture[12*p +: 12] <= sd_data[16*p +: 12];
      end
      capture_index <= receive_count;
    end
  end

  logic odd_row;

  assign odd_row = capture_index[2];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_count <= '0;
      fresh         <= 1'b0;
      second        <= 1'b0;
    end else begin
      fresh  <= sd_valid;
      second <= fresh && odd_row;
      if (start) begin
        receive_count <= '0;
      end else if (sd_valid) begin
        receive_count <= receive_count + 6'd1;
      end
    end
  end

  // Even row words queue in the ring, in order
  assign row_push = fresh && !odd_row;
  assign row_pop = second;
  assign row_in = capture;

  // Tile word: half j of strip word k in row pair m goes to {m2 k1 m1 k0 m0 j}
  logic [2:0]  row_pair;
  logic [1:0]  word;
  logic        half;
  logic [23:0] upper_pixels;
  logic [23:0] lower_pixels;

  assign row_pair = capture_index[5:3];
  assign word = capture_index[1:0];
  assign half = second;
  assign upper_pixels = half ? row_out[47:24] : row_out[23:0];
  assign lower_pixels = half ? capture[47:24] : capture[23:0];

  function automatic logic [15:0] level_shift(input logic [11:0] pixel);
    return {{5{~pixel[11]}}, pixel[10:0]};
  endfunction

  assign mem_write = (fresh && odd_row) || second;
  assign mem_address = {row_pair[2], word[1], row_pair[1], word[0], row_pair[0], half};
  assign mem_write_data = {level_shift(lower_pixels[23:12]), level_shift(lower_pixels[11:0]),
                           level_shift(upper_pixels[23:12]), level_shift(upper_pixels[11:0])};
  assign done = second && (capture_index == 6'd63);

endmodule
