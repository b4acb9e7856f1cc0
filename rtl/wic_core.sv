// Chip core: pixel path, strip buffer, lanes, packer, output memory, link, SPI and registers

module wic_core
  import wic_pkg::*;
(
  input  logic       pix_clk,
  input  logic [5:0] pix_d,
  input  logic       pix_lval,
  input  logic       pix_fval,

  input  logic       lnk_clk,
  input  logic       lnk_ready,
  output logic [3:0] lnk_d,
  output logic       lnk_valid,
  output logic       lnk_fclk,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_irq,

  input  logic       sys_clk,
  input  logic       sys_rst_n,
  output logic       sys_frame_done,
  output logic       sys_error,

  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam int N = NUM_LANES;

  // Clocks and resets
  logic clk;
  logic rst_n;
  logic pix_clk_core;
  logic pix_rst_n;
  logic lnk_clk_core;
  logic lnk_rst_n;
  logic lnk_soft_rst_n;
  logic spi_sclk_core;
  logic spi_rst_n;
  logic spi_handshake_rst_n;

  // Registers
  logic [5:0] width_m1;
  logic [7:0] budget;
  logic       pix_clear;
  logic       lnk_clear;
  logic       tile_check;

  // Pixel path
  logic        pix_push;
  logic [13:0] pix_entry;
  logic        entry_valid;
  logic [13:0] entry;
  logic        entry_pop;
  logic        fifo_overflow;

  // Strip writer to strip buffer and read select
  logic        strip_wr_en;
  logic        strip_wr_buf;
  logic        strip_wr_bank;
  logic [10:0] strip_wr_addr;
  logic [63:0] strip_wr_data;
  logic        close_valid;
  logic        close_buf;
  logic [5:0]  close_tiles_m1;
  logic [7:0]  close_budget;
  logic [7:0]  close_frame;
  logic [7:0]  close_strip;
  logic [4:0]  close_rows;
  logic        close_last;
  logic        close_check;
  logic [1:0]  buf_free;
  logic        evt_overrun;
  logic        evt_line_len;
  logic        evt_frame_start;

  // Read select to strip buffer and lanes
  logic        strip_rd_en;
  logic        strip_rd_buf;
  logic        strip_rd_bank;
  logic [10:0] strip_rd_addr;
  logic [63:0] strip_rd_data;
  logic [N-1:0] sd_req;
  logic [N-1:0] sd_pull;
  logic [N-1:0] sd_start;
  logic [N-1:0] sd_valid;
  logic [7:0]  cfg_budget;
  logic        grant_valid;
  logic [2:0]  grant_lane;
  logic [2:0]  grant_slot;
  logic [7:0]  grant_frame;
  logic [7:0]  grant_strip;
  logic [5:0]  grant_column;
  logic        grant_last;
  logic        grant_check;
  logic        evt_slot_stall;

  // Lanes to packer
  logic [N-1:0]    cb_valid;
  logic [32*N-1:0] cb_data;
  logic [N-1:0]    cb_ready;
  logic [N-1:0]    st_done;
  logic [4*N-1:0]  st_plane;
  logic [8*N-1:0]  st_bytes;

  // Packer, output memory and link
  logic        obuf_wr_en;
  logic [8:0]  obuf_wr_addr;
  logic [31:0] obuf_wr_data;
  logic        obuf_rd_en;
  logic [8:0]  obuf_rd_addr;
  logic [31:0] obuf_rd_data;
  logic [3:0]  published_gray;
  logic [3:0]  sent_gray;
  logic [15:0] sent_tiles;
  logic        evt_frame_done;
  logic        tile_cycles_clear;
  logic [15:0] tile_cycles_max;

  // SPI to registers
  logic        reg_write;
  logic [6:0]  reg_write_addr;
  logic [7:0]  reg_write_data;
  logic [6:0]  reg_read_addr;
  logic [15:0] reg_read_data;

  // Scan chains through the lanes
  logic [3:0] scan_chain [N+1];

  // Clocks and resets

  wic_clkrst u_clkrst (
    .sys_clk             (sys_clk),
    .pix_clk_in          (pix_clk),
    .lnk_clk_in          (lnk_clk),
    .spi_sclk_in         (spi_sclk),
    .test_mode           (test_mode),
    .sys_rst_n           (sys_rst_n),
    .spi_cs_n            (spi_cs_n),
    .pix_clear           (pix_clear),
    .lnk_clear           (lnk_clear),
    .clk                 (clk),
    .pix_clk             (pix_clk_core),
    .lnk_clk             (lnk_clk_core),
    .spi_sclk            (spi_sclk_core),
    .rst_n               (rst_n),
    .pix_rst_n           (pix_rst_n),
    .lnk_rst_n           (lnk_rst_n),
    .lnk_soft_rst_n      (lnk_soft_rst_n),
    .spi_rst_n           (spi_rst_n),
    .spi_handshake_rst_n (spi_handshake_rst_n)
  );

  // The forwarded link clock is the clock of the link flops, not inverted
  assign lnk_fclk = lnk_clk_core;

  // Pixel receiver and FIFO

  pix_rx u_pix_rx (
    .pix_clk   (pix_clk_core),
    .rst_n     (pix_rst_n),
    .test_mode (test_mode),
    .pix_d     (pix_d),
    .pix_lval  (pix_lval),
    .pix_fval  (pix_fval),
    .push      (pix_push),
    .entry     (pix_entry)
  );

  pix_fifo u_pix_fifo (
    .wr_clk      (pix_clk_core),
    .wr_rst_n    (pix_rst_n),
    .push        (pix_push),
    .entry       (pix_entry),
    .rd_clk      (clk),
    .rd_rst_n    (rst_n),
    .clear       (pix_clear),
    .scan_en     (scan_en),
    .entry_valid (entry_valid),
    .entry_out   (entry),
    .pop         (entry_pop),
    .overflow    (fifo_overflow)
  );

  // Strip writer, buffer and read select

  strip_wr u_strip_wr (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .pop             (entry_pop),
    .width_m1        (width_m1),
    .budget          (budget),
    .tile_check      (tile_check),
    .pix_clear       (pix_clear),
    .buf_free        (buf_free),
    .wr_en           (strip_wr_en),
    .wr_buf          (strip_wr_buf),
    .wr_bank         (strip_wr_bank),
    .wr_addr         (strip_wr_addr),
    .wr_data         (strip_wr_data),
    .close_valid     (close_valid),
    .close_buf       (close_buf),
    .close_tiles_m1  (close_tiles_m1),
    .close_budget    (close_budget),
    .close_frame     (close_frame),
    .close_strip     (close_strip),
    .close_rows      (close_rows),
    .close_last      (close_last),
    .close_check     (close_check),
    .evt_overrun     (evt_overrun),
    .evt_line_len    (evt_line_len),
    .evt_frame_start (evt_frame_start)
  );

  strip_buf u_strip_buf (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (strip_wr_en),
    .wr_buf  (strip_wr_buf),
    .wr_bank (strip_wr_bank),
    .wr_addr (strip_wr_addr),
    .wr_data (strip_wr_data),
    .rd_en   (strip_rd_en),
    .rd_buf  (strip_rd_buf),
    .rd_bank (strip_rd_bank),
    .rd_addr (strip_rd_addr),
    .rd_data (strip_rd_data)
  );

  strip_rd u_strip_rd (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .close_valid    (close_valid),
    .close_buf      (close_buf),
    .close_tiles_m1 (close_tiles_m1),
    .close_budget   (close_budget),
    .close_frame    (close_frame),
    .close_strip    (close_strip),
    .close_rows     (close_rows),
    .close_last     (close_last),
    .close_check    (close_check),
    .buf_free       (buf_free),
    .rd_en          (strip_rd_en),
    .rd_buf         (strip_rd_buf),
    .rd_bank        (strip_rd_bank),
    .rd_addr        (strip_rd_addr),
    .sd_req         (sd_req),
    .sd_pull        (sd_pull),
    .sd_start       (sd_start),
    .cfg_budget     (cfg_budget),
    .sd_valid       (sd_valid),
    .sent_tiles     (sent_tiles),
    .grant_valid    (grant_valid),
    .grant_lane     (grant_lane),
    .grant_slot     (grant_slot),
    .grant_frame    (grant_frame),
    .grant_strip    (grant_strip),
    .grant_column   (grant_column),
    .grant_last     (grant_last),
    .grant_check    (grant_check),
    .evt_slot_stall (evt_slot_stall)
  );

  // Lanes

  assign scan_chain[0] = scan_in;

  for (genvar i = 0; i < N; i++) begin : g_lane
    wic_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .scan_in    (scan_chain[i]),
      .scan_out   (scan_chain[i+1]),
      .sd_req     (sd_req[i]),
      .sd_start   (sd_start[i]),
      .cfg_budget (cfg_budget),
      .sd_pull    (sd_pull[i]),
      .sd_valid   (sd_valid[i]),
      .sd_data    (strip_rd_data),
      .cb_valid   (cb_valid[i]),
      .cb_data    (cb_data[32*i +: 32]),
      .cb_ready   (cb_ready[i]),
      .st_done    (st_done[i]),
      .st_plane   (st_plane[4*i +: 4]),
      .st_bytes   (st_bytes[8*i +: 8])
    );
  end

  assign scan_out = scan_chain[N];

  // Packer and output memory

  packer u_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .grant_valid       (grant_valid),
    .grant_lane        (grant_lane),
    .grant_slot        (grant_slot),
    .grant_frame       (grant_frame),
    .grant_strip       (grant_strip),
    .grant_column      (grant_column),
    .grant_last        (grant_last),
    .grant_check       (grant_check),
    .cb_valid          (cb_valid),
    .cb_data           (cb_data),
    .cb_ready          (cb_ready),
    .st_done           (st_done),
    .st_plane          (st_plane),
    .st_bytes          (st_bytes),
    .obuf_wr_en        (obuf_wr_en),
    .obuf_wr_addr      (obuf_wr_addr),
    .obuf_wr_data      (obuf_wr_data),
    .published_gray    (published_gray),
    .sent_gray         (sent_gray),
    .sent_tiles        (sent_tiles),
    .evt_frame_start   (evt_frame_start),
    .frame_done        (sys_frame_done),
    .evt_frame_done    (evt_frame_done),
    .tile_cycles_clear (tile_cycles_clear),
    .tile_cycles_max   (tile_cycles_max)
  );

  wic_sram_obuf u_obuf (
    .write_clk     (clk),
    .write_enable  (obuf_wr_en),
    .write_address (obuf_wr_addr),
    .write_data    (obuf_wr_data),
    .read_clk      (lnk_clk_core),
    .read_enable   (obuf_rd_en),
    .read_address  (obuf_rd_addr),
    .read_data     (obuf_rd_data)
  );

  // Link transmitter

  lnk_tx u_lnk_tx (
    .lnk_clk        (lnk_clk_core),
    .rst_n          (lnk_rst_n),
    .soft_rst_n     (lnk_soft_rst_n),
    .scan_en        (scan_en),
    .published_gray (published_gray),
    .sent_gray      (sent_gray),
    .obuf_rd_en     (obuf_rd_en),
    .obuf_rd_addr   (obuf_rd_addr),
    .obuf_rd_data   (obuf_rd_data),
    .lnk_ready      (lnk_ready),
    .lnk_d          (lnk_d),
    .lnk_valid      (lnk_valid)
  );

  // SPI and registers

  spi_slave u_spi_slave (
    .spi_sclk        (spi_sclk_core),
    .spi_rst_n       (spi_rst_n),
    .handshake_rst_n (spi_handshake_rst_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_write       (reg_write),
    .reg_write_addr  (reg_write_addr),
    .reg_write_data  (reg_write_data),
    .reg_read_addr   (reg_read_addr),
    .reg_read_data   (reg_read_data)
  );

  wic_cfg u_cfg (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .reg_write         (reg_write),
    .reg_write_addr    (reg_write_addr),
    .reg_write_data    (reg_write_data),
    .reg_read_addr     (reg_read_addr),
    .reg_read_data     (reg_read_data),
    .width_m1          (width_m1),
    .budget            (budget),
    .pix_clear         (pix_clear),
    .lnk_clear         (lnk_clear),
    .tile_check        (tile_check),
    .evt_overrun       (evt_overrun),
    .evt_line_len      (evt_line_len),
    .overflow          (fifo_overflow),
    .evt_slot_stall    (evt_slot_stall),
    .evt_frame_done    (evt_frame_done),
    .frame_done        (sys_frame_done),
    .sent_tiles        (sent_tiles),
    .tile_cycles_max   (tile_cycles_max),
    .tile_cycles_clear (tile_cycles_clear),
    .sys_error         (sys_error),
    .spi_irq           (spi_irq)
  );

endmodule
