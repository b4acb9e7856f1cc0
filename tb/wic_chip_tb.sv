// Roscoff-WIC chip testbench

`timescale 1ns/1ps

module wic_chip_tb;

  import wic_tb_pkg::*;

  localparam realtime PIX_PERIOD = 47.058;
  localparam realtime LNK_PERIOD = 20.0;
  localparam realtime FAST_PIX_PERIOD = 10.5;
  localparam realtime SPI_WRITE_NS = 2450.0;
  localparam realtime SPI_GAP_NS = 100.0;
  localparam int MAX_FRAMES = 64;
  localparam string CASES = "tests/cases/";

  // Pins
  logic       sys_clk;
  logic       sys_rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  wire        pix_clk;
  wire  [5:0] pix_d;
  wire        pix_lval;
  wire        pix_fval;
  wire        lnk_clk;
  wire  [3:0] lnk_d;
  wire        lnk_valid;
  wire        lnk_ready;
  wire        lnk_fclk;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        spi_irq;
  wire        sys_frame_done;
  wire        sys_error;

  wic_chip dut (
    .pix_clk        (pix_clk),
    .pix_d          (pix_d),
    .pix_lval       (pix_lval),
    .pix_fval       (pix_fval),
    .lnk_clk        (lnk_clk),
    .lnk_d          (lnk_d),
    .lnk_valid      (lnk_valid),
    .lnk_ready      (lnk_ready),
    .lnk_fclk       (lnk_fclk),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .spi_irq        (spi_irq),
    .sys_clk        (sys_clk),
    .sys_rst_n      (sys_rst_n),
    .sys_frame_done (sys_frame_done),
    .sys_error      (sys_error),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wic_camera u_camera (
    .pix_clk  (pix_clk),
    .pix_d    (pix_d),
    .pix_lval (pix_lval),
    .pix_fval (pix_fval)
  );

  wic_formatter u_link (
    .lnk_clk   (lnk_clk),
    .lnk_ready (lnk_ready),
    .lnk_fclk  (lnk_fclk),
    .lnk_d     (lnk_d),
    .lnk_valid (lnk_valid)
  );

  wic_spi_host u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // System clock from +period_ns, the first clock of the design
  realtime sys_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", sys_period))
      sys_period = 11.764;
    sys_clk = 1'b0;
    #(1.3);
    forever #(sys_period / 2) sys_clk = ~sys_clk;
  end

  // Output pins once reset has acted
  bit armed = 1'b0;
  bit in_reset = 1'b0;

  always @(negedge sys_clk)
    if (armed && ($isunknown(sys_frame_done) || $isunknown(sys_error) || $isunknown(spi_irq)
                  || $isunknown(lnk_valid) || $isunknown(spi_miso)))
      fail($sformatf("an output is unknown: sys_frame_done %b sys_error %b spi_irq %b lnk_valid %b spi_miso %b",
                     sys_frame_done, sys_error, spi_irq, lnk_valid, spi_miso));

  // sys_frame_done edges
  int done_rises = 0;
  realtime done_rise_time = 0.0;
  realtime done_fall_time = 0.0;

  always @(posedge sys_frame_done)
    if (armed && !in_reset) begin
      done_rises++;
      done_rise_time = $realtime;
    end

  always @(negedge sys_frame_done)
    if (armed && !in_reset) begin
      done_fall_time = $realtime;
    end

  // CTRL as last written; the pixel and link threads share it
  logic [15:0] ctrl = '0;

  // Frames of a case
  int frame_count = 0;
  int case_tiles = 0;
  int case_words = 0;
  int frame_width [MAX_FRAMES];
  int frame_budget [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_gap [MAX_FRAMES];
  int frame_blank [MAX_FRAMES];
  int frame_cut [MAX_FRAMES];
  bit frame_config [MAX_FRAMES];
  logic [15:0] frame_file [0:8*MAX_FRAMES+3];

  // Schedule of a case in pix_clk rising edges from origin: the edge at
  // which pix_fval is first high, the first edge after the frame with it
  // low, the edge of the pixel at which a pixel reset is set, and the next
  // frame's first edge
  longint origin = 0;
  longint frame_start [MAX_FRAMES];
  longint frame_end [MAX_FRAMES];
  longint frame_cut_edge [MAX_FRAMES];
  longint frame_next [MAX_FRAMES];
  int lead_cycles = 0;
  int stretched = 0;

  // SPI writes of a case: at or after an edge, or ending exactly at one
  localparam int MAX_ACTIONS = 4 * MAX_FRAMES;
  int action_count = 0;
  int action_next = 0;
  logic [6:0] action_address [MAX_ACTIONS];
  logic [15:0] action_data [MAX_ACTIONS];
  int action_kind [MAX_ACTIONS];
  longint action_edge [MAX_ACTIONS];
  int action_frame [MAX_ACTIONS];

  localparam int ACT_AFTER = 0;
  localparam int ACT_SET_PIX = 1;
  localparam int ACT_CLEAR_PIX = 2;

  bit abort = 1'b0;
  bit playing = 1'b0;

  string test;
  realtime limit_ns = 0.0;

  // Bring-up
  // sys_rst_n is high for the first nanosecond so that the asynchronous
  // resets see a falling edge whatever state the run starts from; the SPI
  // domain has no clock until the first transfer
  task automatic bring_up();
    sys_rst_n = 1'b1;
    #(1.0);
    sys_rst_n = 1'b0;
    #(1.0);
    u_spi.release_select();
    in_reset = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    ctrl = 16'h0;
    u_link.ready_mode = 0;
    u_camera.idle(10, 1'b0);
    armed = 1'b1;
    u_link.armed = 1'b1;
    u_link.quiet = 1'b1;
    u_spi.judge = 1'b1;
    check_pins_idle("in reset");
    u_camera.idle(10, 1'b0);
    #(0.37 * sys_period);
    sys_rst_n = 1'b1;
    in_reset = 1'b0;
    #(500.0);
    u_link.quiet = 1'b0;
    check_pins_idle("after reset");
  endtask

  task automatic check_pins_idle(input string when);
    if (lnk_valid !== 1'b0 || sys_frame_done !== 1'b0 || sys_error !== 1'b0
        || spi_irq !== 1'b0 || spi_miso !== 1'b0)
      fail($sformatf("%s: lnk_valid %b sys_frame_done %b sys_error %b spi_irq %b spi_miso %b, all expected 0",
                     when, lnk_valid, sys_frame_done, sys_error, spi_irq, spi_miso));
  endtask

  // Case files
  task automatic load_case(input string name);
    int pixels;
    for (int i = 0; i < 8 * MAX_FRAMES + 4; i++)
      frame_file[i] = 16'hxxxx;
    $readmemh({CASES, name, ".frames.hex"}, frame_file);
    frame_count = frame_file[0];
    case_tiles = frame_file[1];
    case_words = frame_file[2];
    if ($isunknown(frame_file[0]) || frame_count < 1 || frame_count > MAX_FRAMES) begin
      fail($sformatf("case %s: cannot read its frames file", name));
      $finish;
    end
    pixels = 0;
    for (int f = 0; f < frame_count; f++) begin
      frame_width[f] = frame_file[4 + 8*f];
      frame_budget[f] = frame_file[5 + 8*f];
      frame_height[f] = frame_file[6 + 8*f];
      frame_gap[f] = frame_file[7 + 8*f];
      frame_blank[f] = frame_file[8 + 8*f];
      frame_cut[f] = frame_file[9 + 8*f] == 16'hFFFF ? -1 : int'(frame_file[9 + 8*f]);
      frame_config[f] = frame_file[10 + 8*f][0];
      pixels += 16 * (frame_width[f] + 1) * frame_height[f];
    end
    u_camera.load({CASES, name, ".pix.hex"});
    if (u_camera.loaded_pixels() != pixels) begin
      fail($sformatf("case %s: %0d pixels in the file, the frames need %0d",
                     name, u_camera.loaded_pixels(), pixels));
      $finish;
    end
    u_link.restart();
    u_link.load({CASES, name, ".tiles.hex"}, case_words, case_tiles);
    $display("case %s: %0d frames, %0d pixels, %0d tiles, %0d words",
             name, frame_count, pixels, case_tiles, case_words);
  endtask

  function automatic int width_px(input int f);
    return 16 * (frame_width[f] + 1);
  endfunction

  // Frame f: pix_fval high for gap cycles, then lines of width pixels
  // separated by gap cycles with pix_lval low. Even frames keep pix_fval
  // high for gap cycles after the last line, odd frames drop it with
  // pix_lval. A blank line lasts as long as a line and its gap of the next
  // frame. The blanking is stretched where the SPI writes that it must hold
  // would not fit.
  function automatic int frame_tail(input int f);
    return (f % 2 == 0) ? frame_gap[f] : 0;
  endfunction

  function automatic longint cycles_for(input realtime ns);
    return longint'($ceil(ns / PIX_PERIOD));
  endfunction

  task automatic plan_case(input bit use_spi);
    longint e;
    longint least;
    longint spi_free;
    int next;
    action_count = 0;
    action_next = 0;
    stretched = 0;
    lead_cycles = 8;
    if (use_spi && frame_cut[0] >= 0)
      lead_cycles = 8 + int'(cycles_for(SPI_WRITE_NS + SPI_GAP_NS));
    e = lead_cycles;
    spi_free = 0;
    for (int f = 0; f < frame_count; f++) begin
      frame_start[f] = e;
      e += frame_gap[f] + frame_height[f] * width_px(f) + (frame_height[f] - 1) * frame_gap[f]
         + frame_tail(f);
      frame_end[f] = e;
      if (frame_cut[f] >= 0) begin
        frame_cut_edge[f] = frame_start[f] + frame_gap[f]
                          + frame_cut[f] * (width_px(f) + frame_gap[f]) + width_px(f) / 2;
        if (use_spi) begin
          if (frame_cut_edge[f] - cycles_for(SPI_WRITE_NS) < spi_free + 2)
            fail($sformatf("bench: no room for the pixel reset of frame %0d", f));
          add_action(ACT_SET_PIX, REG_CTRL, 16'h0, frame_cut_edge[f], f);
          spi_free = frame_cut_edge[f];
        end
      end
      next = (f + 1 < frame_count) ? f + 1 : f;
      least = frame_end[f] + ((frame_blank[f] > 0) ? frame_blank[f] * (width_px(next) + frame_gap[next]) : 2);
      if (least < frame_end[f] + 2)
        least = frame_end[f] + 2;
      if (use_spi) begin
        if (spi_free < frame_end[f])
          spi_free = frame_end[f];
        if (f + 1 < frame_count && frame_config[f + 1]) begin
          add_action(ACT_AFTER, REG_WIDTH, 16'(frame_width[f + 1]), spi_free, f + 1);
          add_action(ACT_AFTER, REG_BUDGET, 16'(frame_budget[f + 1]), spi_free, f + 1);
          spi_free += 2 * cycles_for(SPI_WRITE_NS + SPI_GAP_NS) + 2;
          if (least < spi_free + 1)
            least = spi_free + 1;
        end
        if (frame_cut[f] >= 0) begin
          if (least < spi_free + cycles_for(SPI_WRITE_NS + SPI_GAP_NS) + 4 + 1)
            least = spi_free + cycles_for(SPI_WRITE_NS + SPI_GAP_NS) + 4 + 1;
          add_action(ACT_CLEAR_PIX, REG_CTRL, 16'h0, least - 4, f);
          spi_free = least - 4;
        end
      end
      if (least > frame_end[f] + ((frame_blank[f] > 0) ? frame_blank[f] * (width_px(next) + frame_gap[next]) : 2))
        stretched++;
      frame_next[f] = least;
      e = least;
    end
    if (stretched > 0)
      note($sformatf("the blanking of %0d frames was stretched to hold their SPI writes", stretched));
  endtask

  task automatic add_action(input int kind, input logic [6:0] address, input logic [15:0] data,
                            input longint edge_number, input int f);
    action_kind[action_count] = kind;
    action_address[action_count] = address;
    action_data[action_count] = data;
    action_edge[action_count] = edge_number;
    action_frame[action_count] = f;
    action_count++;
  endtask

  // SPI writes of the schedule
  task automatic run_actions();
    realtime at;
    for (int a = 0; a < action_count && !abort; a++) begin
      action_next = a;
      at = u_camera.edge_time(origin + action_edge[a]);
      case (action_kind[a])
        ACT_SET_PIX: begin
          ctrl = ctrl | CTRL_PIX_RST;
          u_spi.write_ending_at(REG_CTRL, ctrl, at);
        end
        ACT_CLEAR_PIX: begin
          // The next frame's pix_fval rise is sampled exactly 4 pix_clk
          // cycles after this write ends
          ctrl = ctrl & ~CTRL_PIX_RST;
          u_spi.write_ending_at(REG_CTRL, ctrl, at);
        end
        default: begin
          if ($realtime < at)
            #(at - $realtime);
          u_spi.write(action_address[a], action_data[a]);
          if (action_frame[a] < frame_count
              && $realtime > u_camera.edge_time(origin + frame_start[action_frame[a]]) - PIX_PERIOD)
            fail($sformatf("bench: the configuration of frame %0d was written after it started",
                           action_frame[a]));
        end
      endcase
    end
    action_next = action_count;
  endtask

  // Time at which the next scheduled SPI write may start
  function automatic realtime next_action_start();
    if (action_next >= action_count || !playing)
      return 1.0e12;
    if (action_kind[action_next] == ACT_AFTER)
      return u_camera.edge_time(origin + action_edge[action_next]);
    return u_camera.edge_time(origin + action_edge[action_next]) - SPI_WRITE_NS - SPI_GAP_NS;
  endfunction

  // Pixels of the schedule
  task automatic run_camera();
    for (int i = 0; i < lead_cycles && !abort; i++)
      u_camera.drive(1'b0, 1'b0, 12'h0);
    for (int f = 0; f < frame_count && !abort; f++) begin
      for (int i = 0; i < frame_gap[f] && !abort; i++) begin
        u_camera.drive(1'b1, 1'b0, 12'h0);
        if (i == 0 && u_camera.last_driven != origin + frame_start[f])
          fail($sformatf("bench: frame %0d starts at edge %0d, planned %0d",
                         f, u_camera.last_driven - origin, frame_start[f]));
      end
      for (int y = 0; y < frame_height[f] && !abort; y++) begin
        for (int x = 0; x < width_px(f) && !abort; x++) begin
          if (u_camera.pixels[u_camera.next_pixel] > 16'h0FFF)
            fail("bench: the pixel file ended early");
          u_camera.drive(1'b1, 1'b1, u_camera.pixels[u_camera.next_pixel][11:0]);
          u_camera.next_pixel++;
        end
        for (int i = 0; i < ((y < frame_height[f] - 1) ? frame_gap[f] : frame_tail(f)) && !abort; i++)
          u_camera.drive(1'b1, 1'b0, 12'h0);
      end
      for (longint i = frame_end[f]; i < frame_next[f] && !abort; i++)
        u_camera.drive(1'b0, 1'b0, 12'h0);
    end
    if (abort)
      u_camera.drive(1'b0, 1'b0, 12'h0);
  endtask

  task automatic play_case(input bit use_spi);
    abort = 1'b0;
    u_camera.drive(1'b0, 1'b0, 12'h0);
    origin = u_camera.next_edge();
    plan_case(use_spi);
    playing = 1'b1;
    fork
      run_camera();
      if (use_spi)
        run_actions();
    join
    playing = 1'b0;
  endtask

  function automatic int frames_sent();
    int count = 0;
    for (int f = 0; f < frame_count; f++)
      if (frame_cut[f] < 0)
        count++;
    return count;
  endfunction

  // Waits until the expected stream has come whole, then for a quiet time
  task automatic wait_stream(input string name);
    int seen;
    while (!u_link.done())
      #(1000.0);
    seen = u_link.nibbles;
    #(5000.0);
    if (u_link.nibbles != seen || u_link.mid_tile())
      fail($sformatf("%s: %0d nibbles after the last expected tile", name, u_link.nibbles - seen));
    if (u_link.tiles != case_tiles || u_link.tile_base != case_words)
      fail($sformatf("%s: %0d tiles and %0d words received, expected %0d and %0d",
                     name, u_link.tiles, u_link.tile_base, case_tiles, case_words));
    $display("%s: %0d tiles, %0d words received and compared", name, u_link.tiles, u_link.tile_base);
  endtask

  // Registers after a case that had neither overrun nor line error
  task automatic check_after_case(input string name);
    logic [15:0] status;
    u_spi.read(REG_STATUS, status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("%s: STATUS 0x%04h, OVERRUN, LINE_LEN and FIFO_OVF expected 0", name, status));
    if (status[4] !== (frames_sent() > 0))
      fail($sformatf("%s: STATUS.FRAME_DONE is %b after %0d frames", name, status[4], frames_sent()));
    if (sys_error !== |status[3:0])
      fail($sformatf("%s: sys_error is %b with STATUS 0x%04h", name, sys_error, status));
    u_spi.expect_reg(REG_DROPS, 16'h0, 16'hFFFF, {name, ": DROPS"});
    u_spi.expect_reg(REG_FRAMES, 16'(frames_sent()), 16'hFFFF, {name, ": FRAMES"});
    u_spi.expect_reg(REG_TILES, 16'(case_tiles), 16'hFFFF, {name, ": TILES"});
  endtask

  task automatic tile_cycles_check(input string name, output int cycles);
    logic [15:0] value;
    u_spi.read(REG_TILE_CYCLES, value);
    cycles = value;
    if (cycles == 0 || cycles > 4096)
      fail($sformatf("%s: TILE_CYCLES is %0d, expected 1 to 4096", name, cycles));
  endtask

  task automatic configure_first();
    u_spi.write(REG_WIDTH, 16'(frame_width[0]));
    u_spi.write(REG_BUDGET, 16'(frame_budget[0]));
  endtask

  // Case runs: workload, frames, config, directed, stall, pixreset
  task automatic run_plain(input string name);
    int cycles;
    load_case(name);
    configure_first();
    play_case(1'b1);
    wait_stream(name);
    check_after_case(name);
    tile_cycles_check(name, cycles);
    if (name == "workload") begin
      logic [15:0] status;
      logic [15:0] drops;
      u_spi.read(REG_STATUS, status);
      u_spi.read(REG_DROPS, drops);
      $display("FIGURE lane_tile_cycles %0d", cycles);
      $display("FIGURE sustained_tiles %0d", (status[0] == 1'b0 && drops == 0) ? u_link.matched : 0);
    end
  endtask

  // Link resets in mid-tile while the case runs
  int link_resets = 0;
  int link_resets_mid = 0;

  task automatic link_reset(input bit mid);
    realtime released;
    int nibbles_before;
    bit partial;
    ctrl = ctrl | CTRL_LNK_RST;
    u_spi.write(REG_CTRL, ctrl);
    #(12 * sys_period + 3 * LNK_PERIOD);
    u_link.quiet = 1'b1;
    #(real'($urandom_range(3000, 500)));
    partial = u_link.drop_partial();
    if (mid && !partial)
      fail("lnkreset: the link reset did not cut a tile");
    if (mid)
      $display("link reset %0d cut tile %0d", link_resets, u_link.tiles);
    ctrl = ctrl & ~CTRL_LNK_RST;
    u_spi.write(REG_CTRL, ctrl);
    released = $realtime;
    u_link.quiet = 1'b0;
    nibbles_before = u_link.nibbles;
    link_resets++;
    if (mid) begin
      link_resets_mid++;
      // First nibble at most 12 sys_clk cycles plus 2 + 8 lnk_clk cycles
      // after the write, one more for the crossing and half a period to the
      // bench's sampling edge
      #(12 * sys_period + 11.5 * LNK_PERIOD);
      if (u_link.nibbles == nibbles_before)
        fail($sformatf("lnkreset: no nibble within %0.1f ns of the release with lnk_ready high",
                       $realtime - released));
    end
  endtask

  task automatic link_resets_thread();
    int after = 0;
    for (int n = 0; n < 5 && playing; n++) begin
      if (n < 4) begin
        // A long tile at its third word, at least two tiles after the last
        // one cut, with no scheduled SPI write near
        while (playing && !(u_link.word_in_tile == 2 && u_link.tile_words >= 32 && u_link.tiles >= after
                            && $realtime + 9000.0 < next_action_start()))
          #(LNK_PERIOD);
        after = u_link.tiles + 2;
        if (playing)
          link_reset(1'b1);
      end else begin
        // Between tiles
        while (playing && (u_link.mid_tile() || $realtime - u_link.last_nibble < 400.0
                           || $realtime + 9000.0 > next_action_start()))
          #(LNK_PERIOD);
        if (playing)
          link_reset(1'b0);
      end
    end
  endtask

  task automatic run_lnkreset();
    load_case("mixed");
    configure_first();
    link_resets = 0;
    link_resets_mid = 0;
    fork
      play_case(1'b1);
      begin
        #(2000.0);
        link_resets_thread();
      end
    join
    wait_stream("lnkreset");
    check_after_case("lnkreset");
    $display("lnkreset: %0d link resets, %0d in mid-tile, %0d tiles cut and sent again",
             link_resets, link_resets_mid, u_link.cut);
    if (link_resets_mid < 3)
      fail($sformatf("lnkreset: only %0d resets in mid-tile; the case is too short", link_resets_mid));
  endtask

  task automatic run_ready();
    load_case("mixed");
    configure_first();
    u_link.ready_mode = 1;
    play_case(1'b1);
    wait_stream("ready");
    u_link.ready_mode = 0;
    $display("ready: lnk_ready fell %0d times, at most %0d nibbles came after a fall",
             u_link.ready_falls, u_link.most_after_fall);
    check_after_case("ready");
  endtask

  // System reset in mid-traffic, then the case again from its start
  task automatic run_sysreset();
    load_case("directed");
    u_link.compare = 1'b0;
    fork
      play_case(1'b0);
      begin
        // In a tile after the first, else when the traffic dies out
        realtime quiet_since = $realtime;
        #(1000.0);
        while (!(u_link.tiles >= 1 && u_link.word_in_tile >= 2)) begin
          if (playing || u_link.mid_tile())
            quiet_since = $realtime;
          if ($realtime - quiet_since > 200000.0)
            break;
          #(LNK_PERIOD);
        end
        if (!(u_link.tiles >= 1 && u_link.word_in_tile >= 2))
          note("sysreset: the reset came outside a tile");
        else if (!playing)
          note("sysreset: the reset came after the pixels of the case");
        $display("sysreset: reset pulsed after %0d tiles, in tile word %0d",
                 u_link.tiles, u_link.word_in_tile);
        pulse_reset();
        abort = 1'b1;
      end
    join
    #(100.0);
    u_spi.expect_reg(REG_ID, CHIP_ID, 16'hFFFF, "sysreset: ID as the first access after reset");
    u_spi.expect_reg(REG_WIDTH, 16'h003F, 16'hFFFF, "sysreset: WIDTH after reset");
    u_spi.expect_reg(REG_BUDGET, 16'h00F8, 16'hFFFF, "sysreset: BUDGET after reset");
    u_spi.expect_reg(REG_STATUS, 16'h0, 16'hFFFF, "sysreset: STATUS after reset");
    u_spi.expect_reg(REG_FRAMES, 16'h0, 16'hFFFF, "sysreset: FRAMES after reset");
    u_spi.expect_reg(REG_TILES, 16'h0, 16'hFFFF, "sysreset: TILES after reset");
    load_case("directed");
    configure_first();
    play_case(1'b1);
    wait_stream("sysreset");
    check_after_case("sysreset");
  endtask

  task automatic pulse_reset();
    #(0.31 * LNK_PERIOD);
    sys_rst_n = 1'b0;
    in_reset = 1'b1;
    #(3 * LNK_PERIOD);
    u_link.quiet = 1'b1;
    check_pins_idle("during sys_rst_n");
    #(1000.0);
    void'(u_link.drop_partial());
    u_link.restart();
    sys_rst_n = 1'b1;
    in_reset = 1'b0;
    u_link.quiet = 1'b0;
    ctrl = 16'h0;
  endtask

  // Pixel reset case: frames done only for the frames not cut
  task automatic run_pixreset();
    int cut = 0;
    run_plain("pixreset");
    for (int f = 0; f < frame_count; f++)
      if (frame_cut[f] >= 0)
        cut++;
    if (cut == 0)
      fail("pixreset: the case cuts no frame");
    $display("pixreset: %0d frames cut, FRAMES checked at %0d", cut, frames_sent());
  endtask

  // Frames made by the bench, for the error and register runs
  task automatic own_frame(input int width, input int lines, input int odd_line, input int odd_width,
                           input int seed);
    u_camera.drive(1'b0, 1'b0, 12'h0);
    u_camera.drive(1'b0, 1'b0, 12'h0);
    u_camera.idle(2, 1'b1);
    for (int y = 0; y < lines; y++) begin
      u_camera.line_of(y == odd_line ? odd_width : width, seed + y);
      u_camera.idle(2, 1'b1);
    end
    u_camera.idle(4, 1'b0);
  endtask

  task automatic wait_link_idle(input realtime quiet_ns);
    while (u_link.mid_tile() || $realtime - u_link.last_nibble < quiet_ns)
      #(200.0);
  endtask

  task automatic wait_tiles(input int count, input realtime timeout, input string what);
    realtime limit = $realtime + timeout;
    while (u_link.tiles < count && $realtime < limit)
      #(500.0);
    if (u_link.tiles < count)
      fail($sformatf("%s: %0d tiles received after %0.0f ns, %0d expected", what, u_link.tiles, timeout, count));
  endtask

  // Waits for the tile that carries the last-tile flag of frame
  task automatic wait_frame_end(input int frame, input int first, input realtime timeout, input string what);
    realtime limit = $realtime + timeout;
    bit found = 1'b0;
    int checked = first;
    while (!found && $realtime < limit) begin
      #(500.0);
      for (; checked < u_link.tiles; checked++)
        if (u_link.header_log0[checked][15:8] == frame[7:0] && u_link.header_log1[checked][16])
          found = 1'b1;
    end
    if (!found)
      fail($sformatf("%s: no last tile of frame %0d within %0.0f ns", what, frame, timeout));
  endtask

  task automatic expect_pin(input string what, input logic seen, input logic value);
    if (seen !== value)
      fail($sformatf("%s is %b, expected %b", what, seen, value));
  endtask

  // Headers received from tile first to tile last - 1 must count strips of
  // frame number frame from 0 with columns 0 to columns - 1; returns the
  // strips missing
  function automatic int strip_gaps(input int first, input int last, input int frame, input int columns,
                                    input bit last_flag);
    int gaps = 0;
    int strip = -1;
    int column = 0;
    for (int t = first; t < last; t++) begin
      logic [31:0] h0 = u_link.header_log0[t];
      logic [31:0] h1 = u_link.header_log1[t];
      if (h0[15:8] != frame[7:0])
        fail($sformatf("tile %0d: frame number %0d, expected %0d", t, h0[15:8], frame));
      if (h1[31:24] != column)
        fail($sformatf("tile %0d: column %0d, expected %0d", t, h1[31:24], column));
      if (column == 0) begin
        if (int'(h0[7:0]) <= strip)
          fail($sformatf("tile %0d: strip %0d after strip %0d", t, h0[7:0], strip));
        else
          gaps += h0[7:0] - strip - 1;
        strip = h0[7:0];
      end else if (h0[7:0] != strip) begin
        fail($sformatf("tile %0d: strip %0d inside strip %0d", t, h0[7:0], strip));
      end
      if (h1[16] != (last_flag && t == last - 1))
        fail($sformatf("tile %0d: last-tile flag %b", t, h1[16]));
      column = (column + 1 == columns) ? 0 : column + 1;
    end
    return gaps;
  endfunction

  task automatic run_errors();
    logic [15:0] status;
    logic [15:0] drops;
    int first;
    int gaps;
    u_link.compare = 1'b0;
    u_spi.write(REG_WIDTH, 16'd1);
    u_spi.write(REG_BUDGET, 16'd16);
    u_spi.write(REG_IRQ_EN, 16'h0002);
    u_spi.expect_reg(REG_STATUS, 16'h0, 16'hFFFF, "errors: STATUS before");

    // A clean frame of two strips first writes both strip buffers, so that
    // the words a short line leaves unwritten hold known pixels
    own_frame(32, 32, -1, 0, 50);
    wait_frame_end(0, 0, 400000.0, "errors: first frame");

    // Short line with IRQ_EN[1]
    own_frame(32, 16, 5, 31, 100);
    #(2000.0);
    u_spi.expect_reg(REG_STATUS, ST_LINE_LEN, 16'h000F, "errors: STATUS after a short line");
    expect_pin("sys_error after a short line", sys_error, 1'b1);
    expect_pin("spi_irq after a short line with IRQ_EN[1]", spi_irq, 1'b1);
    u_spi.write(REG_STATUS, 16'h0000);
    u_spi.expect_reg(REG_STATUS, ST_LINE_LEN, 16'h000F, "errors: STATUS after writing 0");
    u_spi.write(REG_STATUS, ST_LINE_LEN);
    #(300.0);
    u_spi.expect_reg(REG_STATUS, 16'h0, 16'h000F, "errors: STATUS after clearing LINE_LEN");
    expect_pin("sys_error after the clear", sys_error, 1'b0);
    expect_pin("spi_irq after the clear", spi_irq, 1'b0);

    // Long line with IRQ_EN[1] off, then on
    u_spi.write(REG_IRQ_EN, 16'h0000);
    own_frame(32, 16, 9, 40, 200);
    #(2000.0);
    u_spi.expect_reg(REG_STATUS, ST_LINE_LEN, 16'h000F, "errors: STATUS after a long line");
    expect_pin("sys_error after a long line", sys_error, 1'b1);
    expect_pin("spi_irq with IRQ_EN 0", spi_irq, 1'b0);
    u_spi.write(REG_IRQ_EN, 16'h0002);
    #(300.0);
    expect_pin("spi_irq with IRQ_EN[1] set", spi_irq, 1'b1);
    u_spi.write(REG_STATUS, 16'h000F);
    #(300.0);
    expect_pin("sys_error after the clear", sys_error, 1'b0);
    expect_pin("spi_irq after the clear", spi_irq, 1'b0);
    wait_tiles(8, 400000.0, "errors: three frames");
    wait_link_idle(20000.0);
    if (u_link.tiles != 8)
      fail($sformatf("errors: %0d tiles from frames of two, one and one strips of two tiles", u_link.tiles));
    void'(strip_gaps(0, 4, 0, 2, 1'b1));
    void'(strip_gaps(4, 6, 1, 2, 1'b1));
    void'(strip_gaps(6, 8, 2, 2, 1'b1));
    u_spi.expect_reg(REG_FRAMES, 16'd3, 16'hFFFF, "errors: FRAMES after three frames");
    u_spi.write(REG_STATUS, 16'h001F);

    // Overrun: the link held off while eight strips come. Four strips fill
    // the eight output slots, two more fill the strip buffers, and strip 6
    // finds its buffer still unread.
    first = u_link.tiles;
    u_link.ready_mode = 2;
    fork
      own_frame(32, 16 * 8, -1, 0, 300);
      begin
        #(6.5 * 16 * 34 * PIX_PERIOD);
        u_link.ready_mode = 0;
      end
    join
    wait_frame_end(3, first, 600000.0, "errors: overrun frame");
    wait_link_idle(20000.0);
    gaps = strip_gaps(first, u_link.tiles, 3, 2, 1'b1);
    u_spi.read(REG_STATUS, status);
    u_spi.read(REG_DROPS, drops);
    $display("errors: overrun frame sent %0d tiles, %0d strips missing, DROPS %0d, STATUS 0x%04h",
             u_link.tiles - first, gaps, drops, status);
    if (status[0] !== 1'b1)
      fail($sformatf("errors: STATUS.OVERRUN not set after the overrun, STATUS 0x%04h", status));
    if (status[3] !== 1'b1)
      fail($sformatf("errors: STATUS.SLOT_STALL not set although tiles waited for slots, STATUS 0x%04h", status));
    if (drops == 0 || drops != gaps)
      fail($sformatf("errors: DROPS %0d, strip numbers missing in the headers %0d", drops, gaps));
    if (u_link.tiles - first != 2 * (8 - gaps))
      fail($sformatf("errors: %0d tiles of the overrun frame, expected %0d",
                     u_link.tiles - first, 2 * (8 - gaps)));
    expect_pin("sys_error after the overrun", sys_error, 1'b1);
    u_spi.expect_reg(REG_FRAMES, 16'd4, 16'hFFFF, "errors: FRAMES after the overrun frame");

    // Overrun of a frame's last strip: no frame done for that frame
    u_spi.write(REG_STATUS, 16'h001F);
    first = u_link.tiles;
    gaps = drops;
    u_link.ready_mode = 2;
    own_frame(32, 16 * 7, -1, 0, 400);
    u_camera.idle(200, 1'b0);
    u_link.ready_mode = 0;
    wait_tiles(first + 12, 400000.0, "errors: frame whose last strip overran");
    wait_link_idle(60000.0);
    void'(strip_gaps(first, u_link.tiles, 4, 2, 1'b0));
    u_spi.read(REG_DROPS, drops);
    $display("errors: last strip overrun frame sent %0d tiles, DROPS %0d", u_link.tiles - first, drops);
    if (u_link.tiles - first != 12 || drops != gaps + 1)
      fail($sformatf("errors: %0d tiles and DROPS %0d after a frame whose last strip overran; expected 12 and %0d",
                     u_link.tiles - first, drops, gaps + 1));
    u_spi.expect_reg(REG_FRAMES, 16'd4, 16'hFFFF, "errors: FRAMES after a frame whose last strip was discarded");
    u_spi.expect_reg(REG_STATUS, ST_OVERRUN, ST_OVERRUN | ST_FRAME_DONE,
                     "errors: STATUS after a frame whose last strip was discarded");

    // A clean frame again
    u_spi.write(REG_STATUS, 16'h001F);
    first = u_link.tiles;
    own_frame(32, 20, -1, 0, 500);
    wait_frame_end(5, first, 400000.0, "errors: clean frame");
    wait_link_idle(20000.0);
    if (u_link.tiles - first != 4)
      fail($sformatf("errors: %0d tiles from a clean frame of two strips", u_link.tiles - first));
    void'(strip_gaps(first, u_link.tiles, 5, 2, 1'b1));
    u_spi.expect_reg(REG_FRAMES, 16'd5, 16'hFFFF, "errors: FRAMES after a clean frame");
    u_spi.expect_reg(REG_STATUS, ST_FRAME_DONE, 16'h001F, "errors: STATUS after a clean frame");
    expect_pin("sys_error after a clean frame", sys_error, 1'b0);
  endtask

  // Pixel clock above sys_clk
  // Lines of 16 pixels at 10.5 ns with 16 idle cycles between them: the FIFO
  // gains about one entry in nine, and the writer sees at most six in flight
  // behind the pointer crossings, so none may be dropped and the stream is
  // exact. A long line at 0.7 sys_clk periods must then overflow the FIFO.
  task automatic run_fastpix();
    logic [15:0] status;
    load_case("fastpix");
    configure_first();
    play_case(1'b0);
    wait_stream("fastpix");
    check_after_case("fastpix");

    u_link.compare = 1'b0;
    u_camera.period = 0.7 * sys_period;
    own_frame(16 * (frame_width[0] + 1), 16, 5, 200, 900);
    u_camera.period = FAST_PIX_PERIOD;
    u_camera.idle(20, 1'b0);
    u_spi.read(REG_STATUS, status);
    $display("fastpix: STATUS 0x%04h after a frame with pix_clk at %0.3f ns", status, 0.7 * sys_period);
    if (status[2] !== 1'b1)
      fail($sformatf("fastpix: STATUS.FIFO_OVF not set with pix_clk faster than sys_clk, STATUS 0x%04h", status));
    expect_pin("sys_error after a FIFO overflow", sys_error, 1'b1);
    u_spi.write(REG_STATUS, ST_FIFO_OVF);
    u_spi.expect_reg(REG_STATUS, 16'h0, ST_FIFO_OVF, "fastpix: STATUS after clearing FIFO_OVF");
  endtask

  // Register run
  logic [6:0] alias_base [5] = '{REG_ID, REG_WIDTH, REG_BUDGET, REG_IRQ_EN, REG_LANES};

  task automatic run_spi();
    logic [15:0] value;
    realtime sent;
    longint start_edge;

    // First access after power-on, then every reset value
    u_spi.expect_reg(REG_ID, CHIP_ID, 16'hFFFF, "spi: ID as the first access");
    u_spi.expect_reg(REG_CTRL, 16'h0000, 16'hFFFF, "spi: CTRL reset value");
    u_spi.expect_reg(REG_WIDTH, 16'h003F, 16'hFFFF, "spi: WIDTH reset value");
    u_spi.expect_reg(REG_BUDGET, 16'h00F8, 16'hFFFF, "spi: BUDGET reset value");
    u_spi.expect_reg(REG_STATUS, 16'h0000, 16'hFFFF, "spi: STATUS reset value");
    u_spi.expect_reg(REG_IRQ_EN, 16'h0000, 16'hFFFF, "spi: IRQ_EN reset value");
    u_spi.expect_reg(REG_FRAMES, 16'h0000, 16'hFFFF, "spi: FRAMES reset value");
    u_spi.expect_reg(REG_TILES, 16'h0000, 16'hFFFF, "spi: TILES reset value");
    u_spi.expect_reg(REG_DROPS, 16'h0000, 16'hFFFF, "spi: DROPS reset value");
    u_spi.expect_reg(REG_TILE_CYCLES, 16'h0000, 16'hFFFF, "spi: TILE_CYCLES reset value");
    u_spi.expect_reg(REG_LANES, 16'(LANES), 16'hFFFF, "spi: LANES");

    // Undefined addresses read 0 and ignore writes. Registers that read
    // other than 0 are looked for at the addresses that differ from theirs
    // in one of the upper address bits.
    u_spi.write(REG_WIDTH, 16'h002A);
    u_spi.write(REG_BUDGET, 16'h0005);
    u_spi.write(REG_IRQ_EN, 16'h0003);
    for (int a = 8'h0B; a < 8'h10; a++)
      u_spi.expect_reg(7'(a), 16'h0, 16'hFFFF, "spi: undefined address");
    foreach (alias_base[i])
      for (int b = 4; b < 7; b++)
        u_spi.expect_reg(alias_base[i] | 7'(1 << b), 16'h0, 16'hFFFF, "spi: undefined address");
    u_spi.expect_reg(7'h7F, 16'h0, 16'hFFFF, "spi: undefined address");
    u_spi.write(REG_WIDTH, 16'h003F);
    u_spi.write(REG_BUDGET, 16'h00F8);
    u_spi.write(REG_IRQ_EN, 16'h0000);
    u_spi.write(7'h0B, 16'hFFFF);
    u_spi.write(7'h41, 16'hFFFF);
    u_spi.write(7'h7F, 16'hFFFF);
    u_spi.expect_reg(7'h0B, 16'h0, 16'hFFFF, "spi: undefined address after a write");
    u_spi.expect_reg(7'h7F, 16'h0, 16'hFFFF, "spi: undefined address after a write");

    // Read-only registers
    foreach_read_only(16'hFFFF);
    foreach_read_only(16'h0000);
    u_spi.write(REG_STATUS, 16'hFFFF);
    u_spi.expect_reg(REG_STATUS, 16'h0000, 16'hFFFF, "spi: STATUS after writing ones");

    // Write and read back, unused bits read 0
    write_back(REG_WIDTH, 16'h0000, 16'h0000);
    write_back(REG_WIDTH, 16'h002A, 16'h002A);
    write_back(REG_WIDTH, 16'hFFD5, 16'h0015);
    write_back(REG_BUDGET, 16'h0000, 16'h0000);
    write_back(REG_BUDGET, 16'h0005, 16'h0005);
    write_back(REG_BUDGET, 16'hA5FF, 16'h00FF);
    write_back(REG_IRQ_EN, 16'hFFFE, 16'h0002);
    write_back(REG_IRQ_EN, 16'h0001, 16'h0001);
    write_back(REG_IRQ_EN, 16'h0000, 16'h0000);
    write_back(REG_CTRL, 16'h0001, 16'h0001);
    write_back(REG_CTRL, 16'hFFFE, 16'h0002);
    write_back(REG_CTRL, 16'h0003, 16'h0003);
    write_back(REG_CTRL, 16'h0000, 16'h0000);
    expect_pin("spi_irq", spi_irq, 1'b0);
    expect_pin("sys_error", sys_error, 1'b0);

    // Back to back with the shortest spi_cs_n high time
    u_spi.gap = SPI_GAP_NS;
    u_spi.write(REG_WIDTH, 16'h0011);
    u_spi.expect_reg(REG_WIDTH, 16'h0011, 16'hFFFF, "spi: back-to-back read after write");
    u_spi.write(REG_BUDGET, 16'h0042);
    u_spi.write(REG_WIDTH, 16'h0022);
    u_spi.expect_reg(REG_BUDGET, 16'h0042, 16'hFFFF, "spi: back-to-back");
    u_spi.expect_reg(REG_WIDTH, 16'h0022, 16'hFFFF, "spi: back-to-back");
    u_spi.expect_reg(REG_ID, CHIP_ID, 16'hFFFF, "spi: back-to-back");
    u_spi.expect_reg(REG_LANES, 16'(LANES), 16'hFFFF, "spi: back-to-back");
    u_spi.write(REG_IRQ_EN, 16'h0003);
    u_spi.write(REG_IRQ_EN, 16'h0001);
    u_spi.expect_reg(REG_IRQ_EN, 16'h0001, 16'hFFFF, "spi: back-to-back");

    // A one-tile frame: frame done after its tile has been sent
    u_spi.write(REG_WIDTH, 16'h0000);
    u_spi.write(REG_BUDGET, 16'd64);
    own_frame(16, 16, -1, 0, 600);
    while (u_link.tiles < 1)
      #(200.0);
    sent = u_link.last_nibble;
    #(2000.0);
    if (done_rises != 1)
      fail($sformatf("spi: sys_frame_done rose %0d times after one frame", done_rises));
    else if (done_rise_time < sent)
      fail($sformatf("spi: sys_frame_done rose at %0.3f ns, before the frame's last nibble at %0.3f ns",
                     done_rise_time, sent));
    else if (done_rise_time > sent + 1000.0)
      fail($sformatf("spi: sys_frame_done rose %0.3f ns after the frame's last nibble", done_rise_time - sent));
    expect_pin("sys_frame_done after the frame", sys_frame_done, 1'b1);
    expect_pin("spi_irq with FRAME_DONE and IRQ_EN[0]", spi_irq, 1'b1);
    u_spi.expect_reg(REG_STATUS, ST_FRAME_DONE | ST_DONE_PIN, 16'hFFFF, "spi: STATUS after a frame");
    u_spi.expect_reg(REG_FRAMES, 16'd1, 16'hFFFF, "spi: FRAMES after a frame");
    u_spi.expect_reg(REG_TILES, 16'd1, 16'hFFFF, "spi: TILES after a frame");
    u_spi.read(REG_TILE_CYCLES, value);
    if (value == 0 || value > 4096)
      fail($sformatf("spi: TILE_CYCLES %0d after a tile", value));
    u_spi.write(REG_TILE_CYCLES, 16'h1234);
    u_spi.expect_reg(REG_TILE_CYCLES, 16'h0, 16'hFFFF, "spi: TILE_CYCLES after a write");
    u_spi.write(REG_IRQ_EN, 16'h0000);
    #(300.0);
    expect_pin("spi_irq with IRQ_EN 0", spi_irq, 1'b0);
    u_spi.write(REG_IRQ_EN, 16'h0001);
    #(300.0);
    expect_pin("spi_irq with IRQ_EN[0] again", spi_irq, 1'b1);
    u_spi.write(REG_STATUS, ST_FRAME_DONE);
    #(300.0);
    expect_pin("spi_irq after clearing FRAME_DONE", spi_irq, 1'b0);
    u_spi.expect_reg(REG_STATUS, ST_DONE_PIN, 16'hFFFF, "spi: STATUS after clearing FRAME_DONE");
    expect_pin("sys_frame_done after clearing FRAME_DONE", sys_frame_done, 1'b1);

    // sys_frame_done falls at the next frame start
    u_camera.idle(100, 1'b0);
    expect_pin("sys_frame_done before the next frame", sys_frame_done, 1'b1);
    start_edge = u_camera.next_edge() + 2;
    fork
      own_frame(16, 16, -1, 0, 700);
      begin
        #(3000.0);
        u_spi.expect_reg(REG_STATUS, 16'h0000, 16'hFFFF, "spi: STATUS after the next frame start");
      end
    join
    if (done_fall_time < u_camera.edge_time(start_edge) || done_fall_time > u_camera.edge_time(start_edge) + 1000.0)
      fail($sformatf("spi: sys_frame_done fell at %0.3f ns, the frame started at %0.3f ns",
                     done_fall_time, u_camera.edge_time(start_edge)));

    // A frame start soon after sys_frame_done rises: it stays high 16 cycles
    if (done_rises < 2)
      @(posedge sys_frame_done);
    u_camera.drive(1'b1, 1'b0, 12'h0);
    for (int y = 0; y < 16; y++) begin
      u_camera.idle(2, 1'b1);
      u_camera.line_of(16, 800 + y);
    end
    u_camera.idle(2, 1'b1);
    u_camera.idle(4, 1'b0);
    if (done_fall_time < done_rise_time)
      fail("spi: sys_frame_done did not fall at the frame start that came soon after its rise");
    else if (done_fall_time - done_rise_time < 16 * sys_period - 0.01)
      fail($sformatf("spi: sys_frame_done was high for %0.3f ns, at least 16 sys_clk cycles expected",
                     done_fall_time - done_rise_time));
    $display("spi: sys_frame_done high for %0.1f sys_clk cycles before a frame start that came at once",
             (done_fall_time - done_rise_time) / sys_period);
    while (done_rises < 3)
      #(100.0);
    #(1000.0);
    u_spi.expect_reg(REG_FRAMES, 16'd3, 16'hFFFF, "spi: FRAMES after three frames");
    u_spi.expect_reg(REG_TILES, 16'd3, 16'hFFFF, "spi: TILES after three frames");
    u_spi.expect_reg(REG_STATUS, ST_FRAME_DONE | ST_DONE_PIN, 16'hFFFF, "spi: STATUS after three frames");
    expect_pin("spi_irq after three frames", spi_irq, 1'b1);
  endtask

  task automatic foreach_read_only(input logic [15:0] value);
    u_spi.write(REG_ID, value);
    u_spi.write(REG_FRAMES, value);
    u_spi.write(REG_TILES, value);
    u_spi.write(REG_DROPS, value);
    u_spi.write(REG_LANES, value);
    u_spi.expect_reg(REG_ID, CHIP_ID, 16'hFFFF, "spi: ID is read only");
    u_spi.expect_reg(REG_FRAMES, 16'h0, 16'hFFFF, "spi: FRAMES is read only");
    u_spi.expect_reg(REG_TILES, 16'h0, 16'hFFFF, "spi: TILES is read only");
    u_spi.expect_reg(REG_DROPS, 16'h0, 16'hFFFF, "spi: DROPS is read only");
    u_spi.expect_reg(REG_LANES, 16'(LANES), 16'hFFFF, "spi: LANES is read only");
  endtask

  task automatic write_back(input logic [6:0] address, input logic [15:0] value, input logic [15:0] expected);
    u_spi.write(address, value);
    u_spi.expect_reg(address, expected, 16'hFFFF, "spi: read back");
  endtask

  // Watchdog
  initial begin
    #(1.0);
    while (limit_ns == 0.0)
      #(100.0);
    #(limit_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test, limit_ns));
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case (test)
      "workload": limit_ns = 6.0e6;
      "spi": limit_ns = 3.0e6;
      "errors": limit_ns = 3.0e6;
      default: limit_ns = 4.0e6;
    endcase
    if (test == "fastpix")
      u_camera.period = FAST_PIX_PERIOD;
    $display("run %s, sys_clk period %0.3f ns, pix_clk period %0.3f ns", test, sys_period, u_camera.period);
    bring_up();
    case (test)
      "workload", "frames", "config", "directed", "stall": run_plain(test);
      "pixreset": run_pixreset();
      "lnkreset": run_lnkreset();
      "ready": run_ready();
      "sysreset": run_sysreset();
      "errors": run_errors();
      "spi": run_spi();
      "fastpix": run_fastpix();
      default: fail($sformatf("unknown run %s", test));
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
