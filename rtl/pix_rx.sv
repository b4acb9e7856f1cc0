// Pixel receiver
//
// Each rising edge of pix_clk samples pixel bits 5 to 0 with pix_lval and
// pix_fval, and the falling edge that follows samples bits 11 to 6 on the
// inverted clock branch. In the next cycle we turn those samples into at most
// one FIFO entry: a pixel, a line end, a frame start or a frame end. A frame is
// only followed from a rise of pix_fval that comes after a low sample, so the
// frame in progress at reset is ignored.

module pix_rx (
  input  logic        pix_clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  pix_d,
  input  logic        pix_lval,
  input  logic        pix_fval,
  output logic        push,
  output logic [13:0] entry
);

  logic       pix_clk_n;
  logic [5:0] low_bits;
  logic [5:0] high_bits;
  logic       lval;
  logic       fval_low;
  logic       fval_low_prev;
  logic       in_frame;
  logic       pixel_prev;

  logic       frame_start;
  logic       frame_end;
  logic       pixel;
  logic       line_end;

  // Rising-edge samples
  // pix_fval is kept inverted so that the reset value reads as high, and a
  // frame already running at reset cannot look like a rise.
  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_bits      <= '0;
      lval          <= 1'b0;
      fval_low      <= 1'b0;
      fval_low_prev <= 1'b0;
    end else begin
      low_bits      <= pix_d;
      lval          <= pix_lval;
      fval_low      <= ~pix_fval;
      fval_low_prev <= fval_low;
    end
  end

  // Falling-edge samples, kept to the six data bits
  wic_clkinv u_clkinv (
    .clk   (pix_clk),
    .clk_n (pix_clk_n)
  );

  always_ff @(posedge pix_clk_n or negedge rst_n) begin
    if (!rst_n) begin
      high_bits <= '0;
    end else begin
      high_bits <= pix_d;
    end
  end

  // Entry decode
  // A pixel in the cycle of the frame start is lost, since in_frame only
  // rises after it and the FIFO takes one entry a cycle.
  assign frame_start = ~fval_low & fval_low_prev;
  assign frame_end   = in_frame & fval_low & ~fval_low_prev;
  assign pixel       = in_frame & lval & ~fval_low;
  assign line_end    = in_frame & pixel_prev & ~lval & ~fval_low;

  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      pixel_prev <= 1'b0;
    end else begin
      if (frame_start) begin
        in_frame <= 1'b1;
      end else if (frame_end) begin
        in_frame <= 1'b0;
      end
      pixel_prev <= pixel;
    end
  end

  // Tags 0 pixel, 1 line end, 2 frame start and 3 frame end, which exclude
  // each other
  assign push        = frame_start | frame_end | pixel | line_end;
  assign entry[13]   = frame_start | frame_end;
  assign entry[12]   = line_end | frame_end;
  assign entry[11:0] = {high_bits, low_bits};

endmodule
