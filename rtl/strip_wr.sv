// Strip writer
//
// The writer takes one pixel FIFO entry a cycle, counts columns and rows and
// packs four pixels into each strip word, which goes into the buffer named by
// the parity. A strip opens at the first pixel of its first row, where it
// latches its descriptor, and closes when the first pixel after its 16th row
// arrives or the frame ends. Only then is it handed to read select and the
// parity toggled. A strip whose buffer is still being read is followed row by
// row but never written (overrun), and a pixel reset drops the open strip.

module strip_wr
  import wic_pkg::TAG_PIXEL;
  import wic_pkg::TAG_LINE_END;
  import wic_pkg::TAG_FRAME_START;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        entry_valid,
  input  logic [13:0] entry,
  output logic        pop,

  input  logic [5:0]  width_m1,
  input  logic [7:0]  budget,
  input  logic        tile_check,
  input  logic        pix_clear,
  input  logic [1:0]  buf_free,

  output logic        wr_en,
  output logic        wr_buf,
  output logic        wr_bank,
  output logic [10:0] wr_addr,
  output logic [63:0] wr_data,

  output logic        close_valid,
  output logic        close_buf,
  output logic [5:0]  close_tiles_m1,
  output logic [7:0]  close_budget,
  output logic [7:0]  close_frame,
  output logic [7:0]  close_strip,
  output logic [4:0]  close_rows,
  output logic        close_last,
  output logic        close_check,

  output logic        evt_overrun,
  output logic        evt_line_len,
  output logic        evt_frame_start
);

  // Entry register
  logic        in_valid;
  logic [1:0]  in_tag;
  logic [11:0] in_pixel;

  // Strip and line state
  logic        parity;
  logic        strip_open;
  logic        discard;
  logic [3:0]  row;
  logic        line_active;
  logic [9:0]  column;
  logic        line_full;
  logic        line_long;
  logic [11:0] held [4];

  // Frame and strip numbers
  logic        frame_seen;
  logic [7:0]  frame_number;
  logic [7:0]  strip_number;

  // Descriptor of the open strip
  logic [5:0]  open_tiles_m1;
  logic [7:0]  open_budget;
  logic [7:0]  open_frame;
  logic [7:0]  open_strip;
  logic        open_check;

  // Decode
  logic        take;
  logic        is_pixel;
  logic        is_line_end;
  logic        is_frame_start;
  logic        frame_stop;
  logic        row_first;
  logic        strip_done;
  logic        opening;
  logic        closing;
  logic        open_parity;
  logic        open_free;
  logic        line_done;
  logic        accept;
  logic        last_column;
  logic [7:0]  budget_clamped;

  // Clock gates
  logic       entry_clk;
  logic       descriptor_clk;
  logic       line_clk;
  logic [3:0] word_clk;

  wic_clkgate u_entry_gate (
    .clk         (clk),
    .enable      (!rst_n || entry_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  wic_clkgate u_descriptor_gate (
    .clk         (clk),
    .enable      (!rst_n || opening || is_frame_start),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  wic_clkgate u_line_gate (
    .clk         (clk),
    .enable      (!rst_n || pix_clear || line_done || is_pixel),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // One gate a pixel of the word. The fourth also clocks the write address.
  for (genvar k = 0; k < 4; k++) begin : g_word_gate
    wic_clkgate u_word_gate (
      .clk         (clk),
      .enable      (!rst_n || (accept && column[1:0] == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (word_clk[k])
    );
  end

  // Entry register
  assign pop = entry_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= entry_valid & ~pix_clear;
    end
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tag   <= '0;
      in_pixel <= '0;
    end else if (entry_valid) begin
      in_tag   <= entry[13:12];
      in_pixel <= entry[11:0];
    end
  end

  // Decode
  // A full strip (16 rows) stays open until the next row starts or the frame
  // ends, because only then is it known whether it was the frame's last.
  assign take           = in_valid & ~pix_clear;
  assign is_pixel       = take & (in_tag == TAG_PIXEL);
  assign is_line_end    = take & (in_tag == TAG_LINE_END);
  assign is_frame_start = take & (in_tag == TAG_FRAME_START);
  assign frame_stop     = take & in_tag[1];

  assign row_first   = is_pixel & ~line_active;
  assign strip_done  = strip_open & (row == 4'd15);
  assign opening     = row_first & (~strip_open | strip_done);
  assign closing     = (row_first & strip_done) | (frame_stop & strip_open);
  assign open_parity = parity ^ (closing & ~discard);
  assign open_free   = buf_free[open_parity];

  assign line_done   = line_active & (is_line_end | frame_stop);
  assign accept      = is_pixel & (~line_active | ~line_full);
  assign last_column = (column[9:4] == open_tiles_m1) & (&column[3:0]);

  always_comb begin
    if (budget[7:4] == 4'd0) begin
      budget_clamped = 8'd16;
    end else if (budget > 8'd248) begin
      budget_clamped = 8'd248;
    end else begin
      budget_clamped = budget;
    end
  end

  // Strip state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity     <= 1'b0;
      strip_open <= 1'b0;
      discard    <= 1'b0;
      row        <= '0;
    end else if (pix_clear) begin
      strip_open <= 1'b0;
      discard    <= 1'b0;
      row        <= '0;
    end else begin
      if (closing && !discard) begin
        parity <= ~parity;
      end
      if (opening) begin
        strip_open <= 1'b1;
        discard    <= ~open_free;
        row        <= '0;
      end else if (frame_stop) begin
        strip_open <= 1'b0;
        discard    <= 1'b0;
        row        <= '0;
      end else if (row_first) begin
        row <= row + 4'd1;
      end
    end
  end

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_tiles_m1 <= '0;
      open_budget   <= '0;
      open_frame    <= '0;
      open_strip    <= '0;
      open_check    <= 1'b0;
    end else if (opening) begin
      open_tiles_m1 <= width_m1;
      open_budget   <= budget_clamped;
      open_frame    <= frame_number;
      open_strip    <= strip_number;
      open_check    <= tile_check;
    end
  end

  // Frame and strip numbers
  // The first frame start after reset keeps frame number 0.
  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen   <= 1'b0;
      frame_number <= '0;
      strip_number <= '0;
    end else if (is_frame_start) begin
      frame_seen   <= 1'b1;
      strip_number <= '0;
      if (frame_seen) begin
        frame_number <= frame_number + 8'd1;
      end
    end else if (opening) begin
      strip_number <= strip_number + 8'd1;
    end
  end

  // Line state and pixel packing
  // Pixels past the width are dropped, with the column held on the last one.
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      column      <= '0;
      line_full   <= 1'b0;
      line_long   <= 1'b0;
    end else if (pix_clear || line_done) begin
      line_active <= 1'b0;
      column      <= '0;
      line_full   <= 1'b0;
      line_long   <= 1'b0;
    end else if (is_pixel) begin
      line_active <= 1'b1;
      if (!accept) begin
        line_long <= 1'b1;
      end else if (last_column) begin
        line_full <= 1'b1;
      end else begin
        column <= column + 10'd1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_word
    logic [11:0] pixel;

    assign held[k] = pixel;

    always_ff @(posedge word_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        pixel <= '0;
      end else if (accept && column[1:0] == 2'(k)) begin
        pixel <= in_pixel;
      end
    end
  end

  // Word write, one cycle after the fourth pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= accept & (&column[1:0]) & ~discard;
    end
  end

  always_ff @(posedge word_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      wr_bank <= 1'b0;
      wr_addr <= '0;
    end else if (accept && (&column[1:0])) begin
      wr_bank <= row[3];
      wr_addr <= {row[2:0], column[9:2]};
    end
  end

  // The parity cannot change before the last write of a strip, because a
  // strip closes only on an entry after its last pixel.
  assign wr_buf  = parity;
  assign wr_data = {4'd0, held[3], 4'd0, held[2], 4'd0, held[1], 4'd0, held[0]};

  // Closing descriptor to read select
  assign close_valid    = closing & ~discard;
  assign close_buf      = parity;
  assign close_tiles_m1 = open_tiles_m1;
  assign close_budget   = open_budget;
  assign close_frame    = open_frame;
  assign close_strip    = open_strip;
  assign close_rows     = {1'b0, row} + 5'd1;
  assign close_last     = frame_stop;
  assign close_check    = open_check;

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_overrun     <= 1'b0;
      evt_line_len    <= 1'b0;
      evt_frame_start <= 1'b0;
    end else begin
      evt_overrun     <= opening & ~open_free;
      evt_line_len    <= line_done & (~line_full | line_long);
      evt_frame_start <= is_frame_start;
    end
  end

endmodule
