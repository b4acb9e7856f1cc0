// Read select
//
// Closed strips are kept as one descriptor per buffer and read in the order
// they closed, which alternates between the buffers. Tiles are granted in
// column order to the lowest-numbered idle lane while the tile's output slot
// is free, and one load at a time, in which the lane pulls the 64 words of
// its tile. Rows past the strip's last valid row are read as that row, and a
// buffer is released once the last tile of its strip has been loaded.

module strip_rd
  import wic_pkg::NUM_LANES;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 close_valid,
  input  logic                 close_buf,
  input  logic [5:0]           close_tiles_m1,
  input  logic [7:0]           close_budget,
  input  logic [7:0]           close_frame,
  input  logic [7:0]           close_strip,
  // Bit 4 is only set for 16 rows, which the low bits minus one give too
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]           close_rows,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 close_last,
  input  logic                 close_check,
  output logic [1:0]           buf_free,

  output logic                 rd_en,
  output logic                 rd_buf,
  output logic                 rd_bank,
  output logic [10:0]          rd_addr,

  input  logic [NUM_LANES-1:0] sd_req,
  input  logic [NUM_LANES-1:0] sd_pull,
  output logic [NUM_LANES-1:0] sd_start,
  output logic [7:0]           cfg_budget,
  output logic [NUM_LANES-1:0] sd_valid,

  // Only the low four bits are needed, see the slot check
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          sent_tiles,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 grant_valid,
  output logic [2:0]           grant_lane,
  output logic [2:0]           grant_slot,
  output logic [7:0]           grant_frame,
  output logic [7:0]           grant_strip,
  output logic [5:0]           grant_column,
  output logic                 grant_last,
  output logic                 grant_check,
  output logic                 evt_slot_stall
);

  // Closed strips, one per buffer
  logic [1:0]           busy;
  logic [5:0]           strip_tiles_m1 [2];
  logic [7:0]           strip_budget   [2];
  logic [7:0]           strip_frame    [2];
  logic [7:0]           strip_number   [2];
  logic [3:0]           strip_rows_m1  [2];
  logic [1:0]           strip_last;
  logic [1:0]           strip_check;

  // Grant position
  logic                 read_buf;
  logic [5:0]           column;
  logic [15:0]          tile_count;

  // Load in progress
  logic [NUM_LANES-1:0] load_lane;
  logic [5:0]           load_word;
  logic [5:0]           load_column;
  logic [3:0]           load_rows_m1;
  logic                 load_release;

  // Grant decision
  logic                 loading;
  logic                 tile_ready;
  logic                 slot_free;
  logic                 grant;
  logic                 last_tile;
  logic [NUM_LANES-1:0] idle_first;
  logic [2:0]           idle_index;

  // Next read address
  logic [5:0]           word_next;
  logic [3:0]           row_next;

  // Clock gates
  logic strip_clk;
  logic grant_clk;
  logic load_clk;

  wic_clkgate u_strip_gate (
    .clk         (clk),
    .enable      (!rst_n || close_valid),
    .test_enable (scan_en),
    .gated_clk   (strip_clk)
  );

  wic_clkgate u_grant_gate (
    .clk         (clk),
    .enable      (!rst_n || grant),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  wic_clkgate u_load_gate (
    .clk         (clk),
    .enable      (!rst_n || grant || rd_en),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // Closed strips
  always_ff @(posedge strip_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        strip_tiles_m1[p] <= '0;
        strip_budget[p]   <= '0;
        strip_frame[p]    <= '0;
        strip_number[p]   <= '0;
        strip_rows_m1[p]  <= '0;
      end
      strip_last  <= '0;
      strip_check <= '0;
    end else if (close_valid) begin
      strip_tiles_m1[close_buf] <= close_tiles_m1;
      strip_budget[close_buf]   <= close_budget;
      strip_frame[close_buf]    <= close_frame;
      strip_number[close_buf]   <= close_strip;
      strip_rows_m1[close_buf]  <= close_rows[3:0] - 4'd1;
      strip_last[close_buf]     <= close_last;
      strip_check[close_buf]    <= close_check;
    end
  end

  // A buffer is set busy at its strip's closing and freed when the last pull
  // of its last tile is taken, which never coincide for one buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (close_valid && close_buf == p[0]) begin
          busy[p] <= 1'b1;
        end else if (rd_en && load_word == 6'd63 && load_release && rd_buf == p[0]) begin
          busy[p] <= 1'b0;
        end
      end
    end
  end

  assign buf_free = ~busy;

  // Grant decision
  // The slot of tile t is free while fewer than eight tiles are granted and
  // not yet sent. That count never leaves 0 to 8, so four bits of the
  // difference hold it exactly and the 16-bit subtraction is not needed.
  assign loading    = |load_lane;
  assign tile_ready = busy[read_buf] & ~loading;
  assign slot_free  = (tile_count[3:0] - sent_tiles[3:0]) < 4'd8;
  assign grant      = tile_ready & (|sd_req) & slot_free;
  assign last_tile  = column == strip_tiles_m1[read_buf];

  // Lowest-numbered idle lane
  assign idle_first = sd_req & ~(sd_req - 1'b1);

  always_comb begin
    idle_index = '0;
    for (int i = NUM_LANES - 1; i >= 0; i--) begin
      if (sd_req[i]) begin
        idle_index = i[2:0];
      end
    end
  end

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buf   <= 1'b0;
      column     <= '0;
      tile_count <= '0;
    end else if (grant) begin
      tile_count <= tile_count + 16'd1;
      if (last_tile) begin
        read_buf <= ~read_buf;
        column   <= '0;
      end else begin
        column <= column + 6'd1;
      end
    end
  end

  // Grant to the lane and to the packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_start       <= '0;
      grant_valid    <= 1'b0;
      evt_slot_stall <= 1'b0;
    end else begin
      sd_start       <= grant ? idle_first : '0;
      grant_valid    <= grant;
      evt_slot_stall <= tile_ready & (|sd_req) & ~slot_free;
    end
  end

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_budget   <= '0;
      grant_lane   <= '0;
      grant_slot   <= '0;
      grant_frame  <= '0;
      grant_strip  <= '0;
      grant_column <= '0;
      grant_last   <= 1'b0;
      grant_check  <= 1'b0;
    end else if (grant) begin
      cfg_budget   <= strip_budget[read_buf];
      grant_lane   <= idle_index;
      grant_slot   <= tile_count[2:0];
      grant_frame  <= strip_frame[read_buf];
      grant_strip  <= strip_number[read_buf];
      grant_column <= column;
      grant_last   <= strip_last[read_buf] & last_tile;
      grant_check  <= strip_check[read_buf];
    end
  end

  // Load
  // The address of the next word is prepared ahead, so the SRAM address
  // comes straight from flops and only the enable follows the lane's pull.
  assign rd_en     = |(sd_pull & load_lane);
  assign word_next = load_word + 6'd1;
  assign row_next  = (word_next[5:2] > load_rows_m1) ? load_rows_m1 : word_next[5:2];

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_lane    <= '0;
      load_word    <= '0;
      load_column  <= '0;
      load_rows_m1 <= '0;
      load_release <= 1'b0;
      rd_buf       <= 1'b0;
      rd_bank      <= 1'b0;
      rd_addr      <= '0;
    end else if (grant) begin
      load_lane    <= idle_first;
      load_word    <= '0;
      load_column  <= column;
      load_rows_m1 <= strip_rows_m1[read_buf];
      load_release <= last_tile;
      rd_buf       <= read_buf;
      rd_bank      <= 1'b0;
      rd_addr      <= {3'd0, column, 2'd0};
    end else if (rd_en) begin
      load_word <= word_next;
      rd_bank   <= row_next[3];
      rd_addr   <= {row_next[2:0], load_column, word_next[1:0]};
      if (load_word == 6'd63) begin
        load_lane <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_valid <= '0;
    end else begin
      sd_valid <= sd_pull & load_lane;
    end
  end

endmodule
