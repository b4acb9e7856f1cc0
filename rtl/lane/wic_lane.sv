// Coder lane: one tile at a time from strip words to payload words

// A granted tile goes through load, wavelet, significance and coding in the lane's own
// tile SRAM, one phase at a time, and each phase owns the SRAM port while it runs. Reads
// for the significance tables and the coder land in one register the cycle after the
// SRAM, so no logic hangs on the SRAM output. The tile ends once the packer has flushed
// its last word and the FIFO has handed it over.

module wic_lane (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  output logic        sd_req,
  input  logic        sd_start,
  input  logic [7:0]  cfg_budget,
  output logic        sd_pull,
  input  logic        sd_valid,
  input  logic [63:0] sd_data,
  output logic        cb_valid,
  output logic [31:0] cb_data,
  input  logic        cb_ready,
  output logic        st_done,
  output logic [3:0]  st_plane,
  output logic [7:0]  st_bytes
);

  // Scan segments are stitched in the layout, which also connects test_mode and scan_in
  assign scan_out = '0;

  // Tile status: busy from the grant to the end, closing once coding has ended
  logic        busy;
  logic        closing;
  logic        tile_start;
  logic        load_done;
  logic        wave_done;
  logic        sig_done;
  logic        code_done;
  logic        pack_ending;
  logic [10:0] pack_total;
  logic [3:0]  top_code;

  assign sd_req = !busy;
  assign tile_start = sd_start && !busy;

  logic status_clk;

  wic_clkgate u_status_gate (
    .clk         (clk),
    .enable      (tile_start || st_done || sig_done || code_done || (closing && pack_ending)),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      closing  <= 1'b0;
      st_done  <= 1'b0;
      st_plane <= '0;
      st_bytes <= '0;
    end else begin
      st_done <= 1'b0;
      if (tile_start) begin
        busy <= 1'b1;
      end
      if (st_done) begin
        busy <= 1'b0;
      end
      if (sig_done) begin
        st_plane <= (top_code > 4'd1) ? (top_code - 4'd1) : 4'd0;
      end
      if (code_done) begin
        closing <= 1'b1;
      end
      if (closing && pack_ending) begin
        closing  <= 1'b0;
        st_done  <= 1'b1;
        st_bytes <= 8'((pack_total + 11'd7) >> 3);
      end
    end
  end

  // Phase units
  logic        load_write;
  logic [5:0]  load_address;
  logic [63:0] load_data;
  logic        wave_read;
  logic        wave_write;
  logic [5:0]  wave_address;
  logic [63:0] wave_data;
  logic        sig_read;
  logic [5:0]  sig_address;
  logic        code_read;
  logic [5:0]  code_address;
  logic [63:0] tile_data;
  logic [63:0] read_q;
  logic        row_push;
  logic        row_pop;
  logic [47:0] row_in;
  logic [47:0] row_out;

  lane_load u_load (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (tile_start),
    .sd_pull        (sd_pull),
    .sd_valid       (sd_valid),
    .sd_data        (sd_data),
    .row_push       (row_push),
    .row_pop        (row_pop),
    .row_in         (row_in),
    .row_out        (row_out),
    .done           (load_done),
    .mem_write      (load_write),
    .mem_address    (load_address),
    .mem_write_data (load_data)
  );

  lane_wavelet u_wavelet (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (load_done),
    .done           (wave_done),
    .row_push       (row_push),
    .row_pop        (row_pop),
    .row_in         (row_in),
    .row_out        (row_out),
    .mem_read       (wave_read),
    .mem_write      (wave_write),
    .mem_address    (wave_address),
    .mem_write_data (wave_data),
    .mem_read_data  (tile_data)
  );

  logic [15:1][3:0] d_code;
  logic [15:1][3:0] l_code;

  lane_significance u_significance (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (wave_done),
    .done        (sig_done),
    .mem_read    (sig_read),
    .mem_address (sig_address),
    .magnitude   ({read_q[62:48], read_q[46:32], read_q[30:16], read_q[14:0]}),
    .d_code      (d_code),
    .l_code      (l_code),
    .top_code    (top_code)
  );

  logic       pack_room;
  logic       pack_full;
  logic       chunk_valid;
  logic [9:0] chunk;
  logic [3:0] chunk_count;

  lane_coder u_coder (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (sig_done),
    .top_plane   (st_plane),
    .d_code      (d_code),
    .l_code      (l_code),
    .mem_read    (code_read),
    .mem_address (code_address),
    .read_data   (read_q),
    .room        (pack_room),
    .full        (pack_full),
    .chunk_valid (chunk_valid),
    .chunk       (chunk),
    .chunk_count (chunk_count),
    .done        (code_done)
  );

  lane_pack u_pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (tile_start),
    .limit       ({cfg_budget, 3'b000}),
    .chunk_valid (chunk_valid),
    .chunk       (chunk),
    .chunk_count (chunk_count),
    .flush       (code_done),
    .cb_valid    (cb_valid),
    .cb_data     (cb_data),
    .cb_ready    (cb_ready),
    .room        (pack_room),
    .full        (pack_full),
    .ending      (pack_ending),
    .total       (pack_total)
  );

  // Tile SRAM port, owned by one phase at a time
  logic        mem_enable;
  logic        mem_write;
  logic [5:0]  mem_address;
  logic [63:0] mem_write_data;

  assign mem_enable = load_write || wave_read || wave_write || sig_read || code_read;
  assign mem_write = load_write || wave_write;
  assign mem_address = ({6{load_write}} & load_address)
                     | ({6{wave_read || wave_write}} & wave_address)
                     | ({6{sig_read}} & sig_address)
                     | ({6{code_read}} & code_address);
  assign mem_write_data = ({64{load_write}} & load_data) | ({64{wave_write}} & wave_data);

  wic_sram_tile u_tile (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (mem_write_data),
    .read_data  (tile_data)
  );

  // Read register for the significance tables and the coder
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= sig_read || code_read;
    end
  end

  wic_clkgate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= tile_data;
    end
  end

endmodule
