// Pixel FIFO
//
// Eight entries cross from pix_clk to sys_clk with Gray-coded pointers, each
// passed through a two-stage synchroniser. The entries are flops written on
// pix_clk and read on sys_clk only where the synchronised write pointer shows
// them written, so the read mux needs no synchroniser of its own. An entry
// that finds the FIFO full is dropped and flips a toggle, which reaches
// sys_clk as the overflow pulse. The toggle flips again only once sys_clk has
// acknowledged it, so a burst of drops cannot cancel itself out.

module pix_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        push,
  input  logic [13:0] entry,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        clear,
  input  logic        scan_en,
  output logic        entry_valid,
  output logic [13:0] entry_out,
  input  logic        pop,
  output logic        overflow
);

  logic [13:0] slots [8];

  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_bin_next;
  logic [3:0]  rd_gray_wr;
  logic        full;
  logic        overflow_toggle;
  logic        overflow_ack;

  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_bin_next;
  logic [3:0]  wr_gray_rd;
  logic        overflow_sync;
  logic        overflow_seen;

  // Write side
  wic_sync #(.WIDTH(4)) u_sync_rd_ptr (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (rd_gray),
    .sync_out (rd_gray_wr)
  );

  assign full        = wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]};
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push && !full) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Drop toggle, held until sys_clk has seen it
  wic_sync #(.WIDTH(1)) u_sync_overflow_ack (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (overflow_seen),
    .sync_out (overflow_ack)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (push && full && overflow_toggle == overflow_ack) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        slots[i] <= '0;
      end
    end else if (push && !full) begin
      slots[wr_bin[2:0]] <= entry;
    end
  end

  // Read side
  wic_sync #(.WIDTH(4)) u_sync_wr_ptr (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_gray),
    .sync_out (wr_gray_rd)
  );

  assign entry_valid = (rd_gray != wr_gray_rd) & ~clear;
  assign entry_out   = slots[rd_bin[2:0]];
  assign rd_bin_next = rd_bin + 4'd1;

  logic read_clk;

  wic_clkgate u_read_gate (
    .clk         (rd_clk),
    .enable      (!rd_rst_n || clear || (pop && entry_valid)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop && entry_valid) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Overflow pulse
  // The toggle returns to 0 when the pixel domain is reset, which happens
  // only while clear is high, so that change is not taken as an overflow.
  wic_sync #(.WIDTH(1)) u_sync_overflow (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (overflow_toggle),
    .sync_out (overflow_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_seen <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow      <= (overflow_sync ^ overflow_seen) & ~clear;
    end
  end

endmodule
