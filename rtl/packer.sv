// Packer: lane payload words and tile headers into the output memory.
// The lanes' coded words are taken one a cycle in round robin and written to
// the payload of each lane's slot. When a lane ends its tile, the two header
// words are written and the slot is marked complete. Complete slots are
// published to the link transmitter in tile order, and the sent count that
// comes back is kept as sent_tiles and raises frame done.

module packer
  import wic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Grant from read select
  input  logic                   grant_valid,
  input  logic [2:0]             grant_lane,
  input  logic [2:0]             grant_slot,
  input  logic [7:0]             grant_frame,
  input  logic [7:0]             grant_strip,
  input  logic [5:0]             grant_column,
  input  logic                   grant_last,
  input  logic                   grant_check,

  // Lanes
  input  logic [NUM_LANES-1:0]   cb_valid,
  input  logic [32*NUM_LANES-1:0] cb_data,
  output logic [NUM_LANES-1:0]   cb_ready,
  input  logic [NUM_LANES-1:0]   st_done,
  input  logic [4*NUM_LANES-1:0] st_plane,
  input  logic [8*NUM_LANES-1:0] st_bytes,

  // Output memory write port
  output logic                   obuf_wr_en,
  output logic [8:0]             obuf_wr_addr,
  output logic [31:0]            obuf_wr_data,

  // Link transmitter counts
  output logic [3:0]             published_gray,
  input  logic [3:0]             sent_gray,
  output logic [15:0]            sent_tiles,

  // Frame done
  input  logic                   evt_frame_start,
  output logic                   frame_done,
  output logic                   evt_frame_done,

  // Tile cycles
  input  logic                   tile_cycles_clear,
  output logic [15:0]            tile_cycles_max
);

  localparam int N = NUM_LANES;
  localparam int LW = $clog2(N);

  typedef enum logic [1:0] {
    HDR_IDLE,
    HDR_WORD0,
    HDR_WORD1
  } hdr_state_t;

  // Tile of each lane, taken at the grant
  logic [2:0]  lane_slot   [N];
  logic [7:0]  lane_frame  [N];
  logic [7:0]  lane_strip  [N];
  logic [5:0]  lane_column [N];
  logic [5:0]  lane_word   [N];

  // Header fields of each ended tile, until its header is written. The lane
  // may be granted its next tile before then, so the grant fields are copied.
  logic [N-1:0] hdr_pending;
  logic [2:0]  done_slot   [N];
  logic [7:0]  done_frame  [N];
  logic [7:0]  done_strip  [N];
  logic [5:0]  done_column [N];
  logic [3:0]  done_plane  [N];
  logic [7:0]  done_bytes  [N];

  // Slot state
  logic [7:0]  slot_complete;
  logic [7:0]  slot_last;
  logic [7:0]  slot_check;

  // Header writer
  hdr_state_t  hdr_state;
  hdr_state_t  hdr_state_next;
  logic [LW-1:0] hdr_lane;
  logic [LW-1:0] hdr_pick;
  logic        hdr_found;

  // Payload arbiter
  logic [LW-1:0] rr_last;
  logic [LW-1:0] rr_pick;
  logic        rr_found;
  logic [LW-1:0] ready_lane;
  logic [N-1:0] candidates;
  logic        take;

  // Counts
  logic [3:0]  published;
  logic [3:0]  published_next;
  logic [3:0]  sent_sync_gray;
  logic [3:0]  sent_sync;

  // Clock gates
  // Each enable covers every write of its bank, and the reset too. A
  // simulation that starts with rst_n already low sees no falling edge, so a
  // closed bank would keep its start values instead of its reset values.
  logic grant_clk;
  logic done_clk;
  logic write_clk;
  logic publish_clk;
  logic sent_clk;
  logic max_clk;
  logic publish;
  logic max_update;
  logic sent_step;

  wic_clkgate u_grant_gate (
    .clk         (clk),
    .enable      (!rst_n || grant_valid),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  wic_clkgate u_done_gate (
    .clk         (clk),
    .enable      (!rst_n || |st_done || hdr_state == HDR_WORD1),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  wic_clkgate u_write_gate (
    .clk         (clk),
    .enable      (!rst_n || grant_valid || take || hdr_state != HDR_IDLE),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  wic_clkgate u_publish_gate (
    .clk         (clk),
    .enable      (!rst_n || publish || hdr_state == HDR_WORD1),
    .test_enable (scan_en),
    .gated_clk   (publish_clk)
  );

  wic_clkgate u_sent_gate (
    .clk         (clk),
    .enable      (!rst_n || sent_step),
    .test_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  wic_clkgate u_max_gate (
    .clk         (clk),
    .enable      (!rst_n || tile_cycles_clear || max_update),
    .test_enable (scan_en),
    .gated_clk   (max_clk)
  );

  // Grant fields per lane

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        lane_slot[i]   <= '0;
        lane_frame[i]  <= '0;
        lane_strip[i]  <= '0;
        lane_column[i] <= '0;
      end
    end else if (grant_valid) begin
      for (int i = 0; i < N; i++) begin
        if (grant_lane == 3'(i)) begin
          lane_slot[i]   <= grant_slot;
          lane_frame[i]  <= grant_frame;
          lane_strip[i]  <= grant_strip;
          lane_column[i] <= grant_column;
        end
      end
    end
  end

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_last  <= '0;
      slot_check <= '0;
    end else if (grant_valid) begin
      slot_last[grant_slot]  <= grant_last;
      slot_check[grant_slot] <= grant_check;
    end
  end

  // Payload arbiter
  // The ready is registered, so a lane is offered a cycle only when it was
  // valid and not taken in the cycle before, and never while a header word
  // owns the write port.

  assign take = |(cb_valid & cb_ready);
  assign candidates = cb_valid & ~cb_ready;

  // First candidate above the last lane served, else the lowest candidate
  logic          rr_found_above;
  logic [LW-1:0] rr_pick_above;
  logic [LW-1:0] rr_pick_lowest;

  always_comb begin
    rr_found_above = 1'b0;
    rr_pick_above  = '0;
    rr_pick_lowest = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        rr_pick_lowest = LW'(i);
        if (LW'(i) > rr_last) begin
          rr_found_above = 1'b1;
          rr_pick_above  = LW'(i);
        end
      end
    end
  end

  assign rr_found = |candidates;
  assign rr_pick  = rr_found_above ? rr_pick_above : rr_pick_lowest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_ready   <= '0;
      ready_lane <= '0;
      rr_last    <= LW'(N - 1);
    end else begin
      for (int i = 0; i < N; i++) begin
        cb_ready[i] <= rr_found && hdr_state_next == HDR_IDLE && rr_pick == LW'(i);
      end
      if (rr_found && hdr_state_next == HDR_IDLE) begin
        ready_lane <= rr_pick;
        rr_last    <= rr_pick;
      end
    end
  end

  // Payload word position per lane, from word 2 of the slot

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        lane_word[i] <= 6'd2;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        if (grant_valid && grant_lane == 3'(i)) begin
          lane_word[i] <= 6'd2;
        end else if (cb_valid[i] && cb_ready[i]) begin
          lane_word[i] <= lane_word[i] + 6'd1;
        end
      end
    end
  end

  // Ended tiles

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        done_slot[i]   <= '0;
        done_frame[i]  <= '0;
        done_strip[i]  <= '0;
        done_column[i] <= '0;
        done_plane[i]  <= '0;
        done_bytes[i]  <= '0;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        if (st_done[i]) begin
          done_slot[i]   <= lane_slot[i];
          done_frame[i]  <= lane_frame[i];
          done_strip[i]  <= lane_strip[i];
          done_column[i] <= lane_column[i];
          done_plane[i]  <= st_plane[4*i +: 4];
          done_bytes[i]  <= st_bytes[8*i +: 8];
        end
      end
    end
  end

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_pending <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (st_done[i]) begin
          hdr_pending[i] <= 1'b1;
        end else if (hdr_state == HDR_WORD1 && hdr_lane == LW'(i)) begin
          hdr_pending[i] <= 1'b0;
        end
      end
    end
  end

  // Header writer, lowest pending lane first

  always_comb begin
    hdr_found = 1'b0;
    hdr_pick  = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (hdr_pending[i]) begin
        hdr_found = 1'b1;
        hdr_pick  = LW'(i);
      end
    end
  end

  always_comb begin
    case (hdr_state)
      HDR_IDLE:  hdr_state_next = hdr_found ? HDR_WORD0 : HDR_IDLE;
      HDR_WORD0: hdr_state_next = HDR_WORD1;
      default:   hdr_state_next = HDR_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_state <= HDR_IDLE;
      hdr_lane  <= '0;
    end else begin
      hdr_state <= hdr_state_next;
      if (hdr_state == HDR_IDLE) begin
        hdr_lane <= hdr_pick;
      end
    end
  end

  // Header words

  logic [2:0]  header_slot;
  logic [7:0]  header_frame;
  logic [7:0]  header_strip;
  logic [7:0]  header_column;
  logic [7:0]  header_flags;
  logic [7:0]  header_bytes;
  logic [7:0]  header_check;
  logic [31:0] header_word0;
  logic [31:0] header_word1;

  assign header_slot   = done_slot[hdr_lane];
  assign header_frame  = done_frame[hdr_lane];
  assign header_strip  = done_strip[hdr_lane];
  assign header_column = {2'b00, done_column[hdr_lane]};
  assign header_flags  = {done_plane[hdr_lane], 2'b00, slot_check[header_slot], slot_last[header_slot]};
  assign header_bytes  = done_bytes[hdr_lane];
  assign header_check  = SYNC_WORD[15:8] ^ SYNC_WORD[7:0] ^ header_frame ^ header_strip
                       ^ header_column ^ header_flags ^ header_bytes;
  assign header_word0  = {SYNC_WORD, header_frame, header_strip};
  assign header_word1  = {header_column, header_flags, header_bytes, header_check};

  // Write port

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obuf_wr_en <= 1'b0;
    end else begin
      obuf_wr_en <= hdr_state == HDR_WORD0 || hdr_state == HDR_WORD1 || take;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      obuf_wr_addr <= '0;
      obuf_wr_data <= '0;
    end else begin
      if (hdr_state == HDR_WORD0) begin
        obuf_wr_addr <= {header_slot, 6'd0};
        obuf_wr_data <= header_word0;
      end else if (hdr_state == HDR_WORD1) begin
        obuf_wr_addr <= {header_slot, 6'd1};
        obuf_wr_data <= header_word1;
      end else if (take) begin
        obuf_wr_addr <= {lane_slot[ready_lane], lane_word[ready_lane]};
        obuf_wr_data <= cb_data[32*ready_lane +: 32];
      end
    end
  end

  // Published count

  assign publish        = slot_complete[published[2:0]];
  assign published_next = published + 4'd1;

  always_ff @(posedge publish_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_complete <= '0;
    end else begin
      if (publish) begin
        slot_complete[published[2:0]] <= 1'b0;
      end
      if (hdr_state == HDR_WORD1) begin
        slot_complete[header_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge publish_clk or negedge rst_n) begin
    if (!rst_n) begin
      published      <= '0;
      published_gray <= '0;
    end else if (publish) begin
      published      <= published_next;
      published_gray <= published_next ^ (published_next >> 1);
    end
  end

  // Sent count
  // The link sends at most one tile in 24 link clock cycles, so the
  // synchronised count moves by one at a time and the 16-bit copy follows it
  // one step a cycle.

  wic_sync #(.WIDTH(4)) u_sent_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (sent_gray),
    .sync_out (sent_sync_gray)
  );

  assign sent_sync[3] = sent_sync_gray[3];
  assign sent_sync[2] = ^sent_sync_gray[3:2];
  assign sent_sync[1] = ^sent_sync_gray[3:1];
  assign sent_sync[0] = ^sent_sync_gray[3:0];

  logic frame_sent;

  assign sent_step  = sent_sync != sent_tiles[3:0];
  assign frame_sent = sent_step && slot_last[sent_tiles[2:0]];

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_tiles <= '0;
    end else if (sent_step) begin
      sent_tiles <= sent_tiles + 16'd1;
    end
  end

  // Frame done
  // A frame start seen in the first 16 cycles is kept until the level has
  // been high for 16 cycles. A new frame done restarts the count.

  logic [3:0] done_cycles;
  logic       start_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done     <= 1'b0;
      evt_frame_done <= 1'b0;
      done_cycles    <= '0;
      start_seen     <= 1'b0;
    end else begin
      evt_frame_done <= frame_sent;
      if (frame_sent) begin
        frame_done  <= 1'b1;
        done_cycles <= '0;
        start_seen  <= 1'b0;
      end else if (frame_done) begin
        if (done_cycles != 4'd15) begin
          done_cycles <= done_cycles + 4'd1;
        end
        if (evt_frame_start) begin
          start_seen <= 1'b1;
        end
        if ((start_seen || evt_frame_start) && done_cycles == 4'd15) begin
          frame_done <= 1'b0;
          start_seen <= 1'b0;
        end
      end
    end
  end

  // Tile cycles
  // Each lane counts from its grant to its end of tile. The maximum is
  // taken in two steps: lane groups first, then against the register.

  logic [15:0] lane_cycles [N];
  logic [15:0] group_max [2];
  logic [15:0] group_max_q [2];
  logic [15:0] stage_max;

  // Each count has a gate of its own, open from the grant to the end of tile
  for (genvar i = 0; i < N; i++) begin : g_count
    logic        count_grant;
    logic        count_clk;
    logic [15:0] cycles;

    assign count_grant    = grant_valid && grant_lane == 3'(i);
    assign lane_cycles[i] = cycles;

    wic_clkgate u_count_gate (
      .clk         (clk),
      .enable      (!rst_n || count_grant || st_done[i] || (cycles != 16'd0 && cycles != 16'hFFFF)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        cycles <= '0;
      end else if (count_grant) begin
        cycles <= 16'd1;
      end else if (st_done[i]) begin
        cycles <= 16'd0;
      end else if (cycles != 16'd0 && cycles != 16'hFFFF) begin
        cycles <= cycles + 16'd1;
      end
    end
  end

  // Lanes are taken in two groups, even and odd. Within a group every pair
  // of counts is compared beforehand, so that st_done only selects the
  // winner and stays off the comparator path.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_max[g] = '0;
      for (int i = g; i < N; i += 2) begin
        logic wins;
        wins = st_done[i];
        for (int j = g; j < N; j += 2) begin
          if (j < i && st_done[j] && lane_cycles[j] >= lane_cycles[i]) begin
            wins = 1'b0;
          end
          if (j > i && st_done[j] && lane_cycles[j] > lane_cycles[i]) begin
            wins = 1'b0;
          end
        end
        if (wins) begin
          group_max[g] = group_max[g] | lane_cycles[i];
        end
      end
    end
  end

  assign stage_max  = (group_max_q[0] > group_max_q[1]) ? group_max_q[0] : group_max_q[1];
  assign max_update = |st_done || |group_max_q[0] || |group_max_q[1];

  // The stages hold zeros while no lane ends a tile, so they are written
  // only in an end of tile and the cycle after it
  always_ff @(posedge max_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_max_q[0]  <= '0;
      group_max_q[1]  <= '0;
      tile_cycles_max <= '0;
    end else if (tile_cycles_clear) begin
      group_max_q[0]  <= '0;
      group_max_q[1]  <= '0;
      tile_cycles_max <= '0;
    end else if (max_update) begin
      group_max_q[0] <= group_max[0];
      group_max_q[1] <= group_max[1];
      if (stage_max > tile_cycles_max) begin
        tile_cycles_max <= stage_max;
      end
    end
  end

endmodule
