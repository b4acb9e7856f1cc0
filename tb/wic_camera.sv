// Camera for the chip testbench: DDR pixel port at the period the bench sets

`timescale 1ns/1ps

module wic_camera (
  output logic       pix_clk,
  output logic [5:0] pix_d,
  output logic       pix_lval,
  output logic       pix_fval
);

  localparam int MAX_PIXELS = 1 << 19;

  // Pixels of a case in transmission order; entries past the file read as
  // 0xFFFF, which no 12-bit pixel can be
  logic [15:0] pixels [0:MAX_PIXELS-1];
  int next_pixel = 0;

  // The bench sets the period before the first edge. It is read at every
  // half cycle, so a run may change it between frames.
  realtime period = 0.0;

  longint edges = 0;
  realtime last_edge = 0.0;
  longint last_driven = 0;

  initial begin
    pix_clk = 1'b0;
    pix_d = '0;
    pix_lval = 1'b0;
    pix_fval = 1'b0;
    #(7.1);
    wait (period > 0.0);
    forever #(period / 2) pix_clk = ~pix_clk;
  end

  always @(posedge pix_clk) begin
    edges++;
    last_edge = $realtime;
  end

  task automatic load(input string path);
    for (int i = 0; i < MAX_PIXELS; i++)
      pixels[i] = 16'hFFFF;
    $readmemh(path, pixels);
    next_pixel = 0;
  endtask

  function automatic int loaded_pixels();
    int count = 0;
    while (count < MAX_PIXELS && pixels[count] != 16'hFFFF)
      count++;
    return count;
  endfunction

  // Time of rising edge number n, past or future
  function automatic realtime edge_time(input longint n);
    return last_edge + (n - edges) * period;
  endfunction

  // Rising edge that samples the next drive() when it is called at once
  function automatic longint next_edge();
    return edges + 1;
  endfunction

  // One pix_clk cycle: markers and bits 5-0 a quarter period before the
  // rising edge, bits 11-6 a quarter period before the falling edge, so each
  // half is stable for half a period around its sampling edge
  task automatic drive(input bit fval, input bit lval, input logic [11:0] pixel);
    @(negedge pix_clk);
    #(period / 4);
    pix_fval = fval;
    pix_lval = lval;
    pix_d = pixel[5:0];
    last_driven = edges + 1;
    @(posedge pix_clk);
    #(period / 4);
    pix_d = pixel[11:6];
  endtask

  task automatic idle(input int cycles, input bit fval);
    for (int i = 0; i < cycles; i++)
      drive(fval, 1'b0, 12'h000);
  endtask

  // A line of the loaded case
  task automatic line(input int width);
    for (int i = 0; i < width; i++) begin
      if (pixels[next_pixel] > 16'h0FFF)
        wic_tb_pkg::fail($sformatf("pixel file ends at pixel %0d", next_pixel));
      drive(1'b1, 1'b1, pixels[next_pixel][11:0]);
      next_pixel++;
    end
  endtask

  // A line of given pixels, for runs that make their own
  task automatic line_of(input int width, input int seed);
    int unsigned state = seed;
    for (int i = 0; i < width; i++) begin
      state = state * 1103515245 + 12345;
      drive(1'b1, 1'b1, state[27:16]);
    end
  endtask

  // A line of flat tiles but one, which holds noise. The noise depends only
  // on the seed, so the tile is the same wherever it is placed.
  task automatic line_one_busy(input int width, input int busy_tile, input int seed);
    int unsigned state = seed;
    for (int i = 0; i < width; i++) begin
      if (i / 16 == busy_tile) begin
        state = state * 1103515245 + 12345;
        drive(1'b1, 1'b1, state[27:16]);
      end else begin
        drive(1'b1, 1'b1, 12'h800);
      end
    end
  endtask

endmodule
