// Roscoff-WIC chip testbench

`timescale 1ns/1ps

module wic_chip_tb;

  import wic_tb_pkg::*;

  localparam realtime LNK_PERIOD = 20.0;
  localparam realtime SPI_WRITE_NS = 2450.0;
  localparam realtime SPI_GAP_NS = 100.0;
  localparam int MAX_FRAMES = 64;

  // The cases beside the bench's own folder, so that a patched copy of the
  // sources reads the cases generated into it
  function automatic string cases_folder(input string bench_file);
    int slashes = 0;
    for (int i = bench_file.len() - 1; i >= 0; i--)
      if (bench_file[i] == "/") begin
        slashes++;
        if (slashes == 2)
          return {bench_file.substr(0, i), "tests/cases/"};
      end
    return "tests/cases/";
  endfunction

  string cases = cases_folder(`__FILE__);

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

  // Clock periods
  // sys_clk comes from +period_ns, the first clock of the design. pix_clk is
  // four sys_clk periods and 2 ps, so the camera keeps the full pixel rate of
  // either speed grade and still drifts slowly against the core, as it did at
  // 47.058 ns against 11.764 ns. Run fastpix scales its 10.5 ns camera of the
  // 85 MHz grade with the core, to stay faster than sys_clk at any period.
  localparam realtime PIX_OFFSET = 0.002;
  localparam realtime FAST_PIX_RATIO = 10.5 / 11.764;

  realtime sys_period;
  realtime pix_period;
  realtime fast_period;

  initial begin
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

  // Link outputs between edges
  // lnk_d and lnk_valid may change only in the 12 ns after a rising edge of
  // lnk_fclk, where a formatter does not sample them. sys_rst_n, which clears
  // them at once, and test mode, which clocks them from sys_clk, are the
  // exceptions. The edge is taken from the
  // formatter's own lnk_clk, because in a zero-delay simulation the outputs
  // switch in the time step of that edge.
  realtime valid_fall = 0.0;

  always @(lnk_valid or lnk_d)
    if (armed && sys_rst_n === 1'b1 && test_mode === 1'b0 && $realtime - u_link.last_rise > LNK_PERIOD - 8.0)
      fail($sformatf("lnk_valid %b lnk_d %h changed %0.3f ns after the last rising edge of lnk_clk (stopped %b)",
                     lnk_valid, lnk_d, $realtime - u_link.last_rise, u_link.stopped));

  always @(negedge lnk_valid)
    valid_fall = $realtime;

  realtime sys_rise = 0.0;

  always @(posedge sys_clk)
    sys_rise = $realtime;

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
  logic [15:0] frame_check [MAX_FRAMES];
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
  localparam int ACT_CHECK = 3;

  // Frame word 7: bit 15 a TILE_CHECK write, bit 14 its value, bits 13-0
  // the line in whose middle it ends, or all ones for a write before the
  // frame
  function automatic bit check_before(input int f);
    return frame_check[f][15] && frame_check[f][13:0] == 14'h3FFF;
  endfunction

  function automatic bit check_in_line(input int f);
    return frame_check[f][15] && frame_check[f][13:0] != 14'h3FFF;
  endfunction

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
    $readmemh({cases, name, ".frames.hex"}, frame_file);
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
      frame_check[f] = frame_file[11 + 8*f];
      pixels += 16 * (frame_width[f] + 1) * frame_height[f];
    end
    u_camera.load({cases, name, ".pix.hex"});
    if (u_camera.loaded_pixels() != pixels) begin
      fail($sformatf("case %s: %0d pixels in the file, the frames need %0d",
                     name, u_camera.loaded_pixels(), pixels));
      $finish;
    end
    u_link.restart();
    u_link.load({cases, name, ".tiles.hex"}, case_words, case_tiles);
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
    return longint'($ceil(ns / u_camera.period));
  endfunction

  task automatic plan_case(input bit use_spi);
    longint e;
    longint least;
    longint spi_free;
    longint check_edge;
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
      if (check_in_line(f)) begin
        if (!use_spi || (frame_cut[f] >= 0 && frame_cut[f] <= int'(frame_check[f][13:0])))
          fail($sformatf("bench: the TILE_CHECK write of frame %0d cannot be played", f));
        check_edge = frame_start[f] + frame_gap[f]
                   + frame_check[f][13:0] * (width_px(f) + frame_gap[f]) + width_px(f) / 2;
        if (check_edge - cycles_for(SPI_WRITE_NS) < spi_free + 2)
          fail($sformatf("bench: no room for the TILE_CHECK write of frame %0d", f));
        add_action(ACT_CHECK, REG_TILE_CHECK, 16'(frame_check[f][14]), check_edge, f);
        spi_free = check_edge;
      end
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
        if (f + 1 < frame_count && check_before(f + 1)) begin
          add_action(ACT_AFTER, REG_TILE_CHECK, 16'(frame_check[f + 1][14]), spi_free, f + 1);
          spi_free += cycles_for(SPI_WRITE_NS + SPI_GAP_NS) + 1;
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

  task automatic wait_until(input realtime at);
    if ($realtime < at)
      #(at - $realtime);
  endtask

  // SPI writes of the schedule
  task automatic run_actions();
    realtime at;
    for (int a = 0; a < action_count && !abort; a++) begin
      action_next = a;
      at = u_camera.edge_time(origin + action_edge[a]);
      case (action_kind[a])
        // The CTRL value is taken just before the write, because a link
        // thread may write CTRL while this one waits for its time
        ACT_SET_PIX: begin
          wait_until(at - SPI_WRITE_NS - SPI_GAP_NS);
          ctrl = ctrl | CTRL_PIX_RST;
          u_spi.write_ending_at(REG_CTRL, ctrl, at);
        end
        ACT_CLEAR_PIX: begin
          // The next frame's pix_fval rise is sampled exactly 4 pix_clk
          // cycles after this write ends
          wait_until(at - SPI_WRITE_NS - SPI_GAP_NS);
          ctrl = ctrl & ~CTRL_PIX_RST;
          u_spi.write_ending_at(REG_CTRL, ctrl, at);
        end
        ACT_CHECK:
          u_spi.write_ending_at(REG_TILE_CHECK, action_data[a], at);
        default: begin
          if ($realtime < at)
            #(at - $realtime);
          u_spi.write(action_address[a], action_data[a]);
          if (action_frame[a] < frame_count
              && $realtime > u_camera.edge_time(origin + frame_start[action_frame[a]]) - u_camera.period)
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
    logic [15:0] irq_enable;
    u_spi.read(REG_STATUS, status);
    u_spi.read(REG_IRQ_EN, irq_enable);
    if (status[2:0] !== 3'b000)
      fail($sformatf("%s: STATUS 0x%04h, OVERRUN, LINE_LEN and FIFO_OVF expected 0", name, status));
    if (status[4] !== (frames_sent() > 0))
      fail($sformatf("%s: STATUS.FRAME_DONE is %b after %0d frames", name, status[4], frames_sent()));
    // SLOT_STALL is a load indication, set in normal running at the full rate, so
    // neither the error pin nor the error interrupt follows it
    if (sys_error !== |status[2:0])
      fail($sformatf("%s: sys_error is %b with STATUS 0x%04h", name, sys_error, status));
    if (spi_irq !== ((status[4] && irq_enable[0]) || (|status[2:0] && irq_enable[1])))
      fail($sformatf("%s: spi_irq is %b with STATUS 0x%04h and IRQ_EN 0x%04h", name, spi_irq, status, irq_enable));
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
    if (check_before(0))
      u_spi.write(REG_TILE_CHECK, 16'(frame_check[0][14]));
  endtask

  // Link resets while the case runs, by where they must cut the tile
  localparam int CUT_NONE = 0;
  localparam int CUT_PAYLOAD = 1;
  localparam int CUT_TRAILER = 2;
  localparam int CUT_ANY = 3;

  int link_resets = 0;
  int link_resets_mid = 0;
  int link_resets_trailer = 0;

  // Every received tile that shows header bit 17 had its trailer checked.
  // A tile whose check failed must be the one given a flipped bit, and then
  // it alone.
  task automatic check_trailers(input string name);
    int flagged = 0;
    int flipped = (u_link.flip_tile >= 0 && u_link.flip_tile < u_link.tiles) ? 1 : 0;
    for (int t = 0; t < u_link.tiles; t++)
      if (u_link.header_log1[t][17])
        flagged++;
    $display("%s: %0d of %0d tiles carried a trailer, %0d failed their check",
             name, u_link.trailers, u_link.tiles, u_link.check_failures);
    if (u_link.trailers != flagged)
      fail($sformatf("%s: %0d trailers checked, %0d tiles show header bit 17", name, u_link.trailers, flagged));
    if (u_link.check_failures != flipped || (flipped == 1 && u_link.failed_tile != u_link.flip_tile))
      fail($sformatf("%s: %0d tiles failed their check, last tile %0d; expected %0d, tile %0d",
                     name, u_link.check_failures, u_link.failed_tile, flipped, u_link.flip_tile));
  endtask

  task automatic expect_tile_check(input string name, input logic value);
    u_spi.expect_reg(REG_TILE_CHECK, 16'(value), 16'hFFFF, {name, ": TILE_CHECK"});
  endtask

  // Link resets aimed at the trailer's last nibble, in steps of a quarter
  // lnk_clk period. The interface document asks for the tile to be sent
  // again, which the chip does not do for a reset within a cycle of that
  // nibble (design review, case R7), so this run is kept out of the design's
  // list of runs and fails while the case stays open.

  // Case runs: workload, frames, directed, stall, pixreset
  task automatic run_plain(input string name, input string case_name, input bit held_stops = 1'b0);
    int cycles;
    load_case(case_name);
    u_spi.write(REG_IRQ_EN, 16'h0002);
    configure_first();
    fork
      play_case(1'b1);
      if (held_stops)
        stops_thread(1'b1);
    join
    wait_stream(name);
    check_after_case(name);
    tile_cycles_check(name, cycles);
    check_trailers(name);
    if (name == "workload") begin
      logic [15:0] status;
      logic [15:0] drops;
      u_spi.read(REG_STATUS, status);
      u_spi.read(REG_DROPS, drops);
      $display("workload: STATUS 0x%04h, DROPS %0d; SLOT_STALL may be set at the full rate", status, drops);
      $display("FIGURE lane_tile_cycles %0d", cycles);
      $display("FIGURE sustained_tiles %0d", (status[0] == 1'b0 && drops == 0) ? u_link.matched : 0);
    end
  endtask

  // Case crc_frames with one bit of a payload nibble of tile 20 inverted at
  // the formatter, which must fail that tile's check alone
  task automatic run_frames();
    u_link.flip_tile = 20;
    u_link.flip_nibble = 16 + $urandom_range(7, 0);
    u_link.flip_mask = 4'(1 << $urandom_range(3, 0));
    $display("frames: nibble %0d of tile %0d taken with mask %b", u_link.flip_nibble, u_link.flip_tile,
             u_link.flip_mask);
    run_plain("frames", "crc_frames");
    if (u_link.check_failures != 1)
      fail("frames: the flipped bit was not caught by the tile's check");
  endtask

  // Case config with CTRL written as a release 1.0 host may: all ones,
  // ones in its unused bits around a link hold, and its reset bits alone.
  // TILE_CHECK stays 0, so the stream must be release 1.0's.
  task automatic run_config();
    u_spi.write(REG_CTRL, 16'hFFFF);
    u_spi.expect_reg(REG_CTRL, 16'h0003, 16'hFFFF, "config: CTRL after writing all ones");
    expect_tile_check("config: after CTRL was written with all ones", 1'b0);
    u_spi.write(REG_CTRL, 16'hFFFC);
    u_spi.expect_reg(REG_CTRL, 16'h0000, 16'hFFFF, "config: CTRL after writing 0xFFFC");
    u_spi.write(REG_CTRL, 16'h0003);
    u_spi.write(REG_CTRL, 16'h0000);
    u_spi.write(REG_TILE_CHECK, 16'hFFFE);
    expect_tile_check("config: after CTRL was written with its reset bits", 1'b0);
    ctrl = 16'hFFFC;
    load_case("config");
    configure_first();
    link_resets = 0;
    fork
      play_case(1'b1);
      begin
        #(2000.0);
        while (playing && !(u_link.word_in_tile == 2 && u_link.tile_words >= 32 && u_link.tiles >= 4
                            && $realtime + 9000.0 < next_action_start()))
          #(LNK_PERIOD);
        if (playing)
          link_reset(CUT_PAYLOAD, 0.0, 1'b0);
        // The held and idle resets come first, in the frames of small
        // budgets, and the payload resets, which need long tiles, in the last
        // frame and after it
        sweep(SWEEP_HELD, SWEEP);
        sweep(SWEEP_IDLE, SWEEP / 2);
        sweep(SWEEP_PAYLOAD, SWEEP);
      end
    join
    ctrl = 16'h0000;
    wait_stream("config");
    check_after_case("config");
    check_trailers("config");
    expect_tile_check("config", 1'b0);
    report_sweep(0, SWEEP, 1);
    if (link_resets != 1 + sweep_resets)
      fail("config: no link hold in the case");
  endtask

  // What a link reset left, seen once the link is held
  realtime held_taken_edge = 0.0;
  realtime held_valid_fall = 0.0;
  bit held_partial = 1'b0;

  // The write that sets CTRL.LNK_RST ends at end_at when that is given.
  // With held set, lnk_ready has been held low before the reset and is
  // raised before the release.
  task automatic link_reset(input int where, input realtime end_at, input bit held);
    realtime released;
    int nibbles_before;
    bit partial;
    bit mid;
    ctrl = ctrl | CTRL_LNK_RST;
    if (end_at > 0.0)
      u_spi.write_ending_at(REG_CTRL, ctrl, end_at);
    else
      u_spi.write(REG_CTRL, ctrl);
    #(12 * sys_period + 3 * LNK_PERIOD);
    u_link.quiet = 1'b1;
    held_taken_edge = u_link.taken_edge;
    held_valid_fall = valid_fall;
    #(real'($urandom_range(3000, 500)));
    partial = u_link.drop_partial();
    held_partial = partial;
    if (where != CUT_NONE && where != CUT_ANY && !partial)
      fail($sformatf("%s: the link reset did not cut a tile", test));
    else if (where == CUT_TRAILER && !u_link.cut_trailer)
      fail($sformatf("%s: the link reset cut tile %0d at word %0d nibble %0d, not in its trailer",
                     test, u_link.tiles, u_link.cut_word, u_link.cut_nibble));
    mid = partial && where != CUT_NONE;
    if (mid && u_link.cut_trailer)
      $display("link reset %0d cut tile %0d in its trailer, word %0d nibble %0d", link_resets, u_link.tiles,
               u_link.cut_word, u_link.cut_nibble);
    else if (mid)
      $display("link reset %0d cut tile %0d at word %0d nibble %0d", link_resets, u_link.tiles,
               u_link.cut_word, u_link.cut_nibble);
    if (held)
      u_link.ready_mode = 0;
    ctrl = ctrl & ~CTRL_LNK_RST;
    u_spi.write(REG_CTRL, ctrl);
    released = $realtime;
    u_link.quiet = 1'b0;
    nibbles_before = u_link.nibbles;
    link_resets++;
    if (mid && u_link.cut_trailer)
      link_resets_trailer++;
    if (mid) begin
      link_resets_mid++;
      // First nibble at most 12 sys_clk cycles plus 2 + 8 lnk_clk cycles
      // after the write, one more for the crossing and half a period to the
      // bench's sampling edge
      #(12 * sys_period + 11.5 * LNK_PERIOD);
      if (u_link.nibbles == nibbles_before)
        fail($sformatf("%s: no nibble within %0.1f ns of the release with lnk_ready high",
                       test, $realtime - released));
    end
  endtask

  // Link resets against the phase of lnk_clk
  // A sweep ends each write that sets CTRL.LNK_RST WRITE_LEAD before a rising
  // edge of sys_clk, picked for its place in the lnk_clk cycle, so the delay
  // from the write's end to the CTRL register is the same whole number of
  // sys_clk cycles every time. The link must reset at the second lnk_clk edge
  // after the register changes, and lnk_valid falls at the third, after the
  // nibble launched at the second. The sweep's first resets, in payloads sent
  // with lnk_ready high, bound that delay from the edge at which lnk_valid
  // falls; exactly one whole number of cycles must fit them all, and every
  // later reset that cuts a tile in flight must then drop lnk_valid at the
  // predicted edge.
  // WRITE_LEAD is an odd number of picoseconds because every edge of sys_clk
  // and lnk_clk falls on an even one, so no SPI edge meets a clock edge.
  localparam realtime WRITE_LEAD = 3.001;
  localparam int SWEEP = 8;

  // The register can change no earlier than the write's last rising edge of
  // spi_sclk, this long before its end
  localparam realtime LAST_SCLK = 100.0;

  realtime latency_low = -1.0e9;
  realtime latency_high = 1.0e9;
  realtime latency = 0.0;
  bit latency_fixed = 1'b0;
  int sweep_resets = 0;
  int sweep_done [4] = '{0, 0, 0, 0};
  int edges_seen = 0;

  function automatic bit same_time(input realtime a, input realtime b);
    return a - b < 0.01 && b - a < 0.01;
  endfunction

  function automatic realtime lnk_phase(input realtime t);
    realtime since = t - u_link.last_rise;
    return since - LNK_PERIOD * $floor(since / LNK_PERIOD);
  endfunction

  // First rising edge of lnk_clk after t, with lnk_clk running
  function automatic realtime lnk_edge_after(input realtime t);
    return u_link.last_rise + LNK_PERIOD * ($floor((t - u_link.last_rise) / LNK_PERIOD) + 1.0);
  endfunction

  function automatic realtime phase_miss(input realtime t, input realtime phase);
    realtime miss = lnk_phase(t) - phase;
    if (miss < 0.0)
      miss = -miss;
    return (miss > LNK_PERIOD / 2) ? LNK_PERIOD - miss : miss;
  endfunction

  // End of a write that leads a sys_clk edge near phase in the lnk_clk cycle
  function automatic realtime aligned_end(input realtime earliest, input realtime phase);
    realtime first = sys_rise + sys_period * $ceil((earliest + WRITE_LEAD - sys_rise) / sys_period);
    realtime best = first;
    for (int k = 1; k < 40; k++)
      if (phase_miss(first + k * sys_period, phase) < phase_miss(best, phase))
        best = first + k * sys_period;
    return best - WRITE_LEAD;
  endfunction

  // One reset of a sweep, where and held as for link_reset. Before the delay
  // is fixed it must cut a payload with lnk_valid falling at an edge.
  task automatic aligned_reset(input int where, input realtime phase, input bit held, input realtime end_at);
    realtime write_end = (end_at > 0.0) ? end_at : aligned_end($realtime + SPI_WRITE_NS + 2 * SPI_GAP_NS, phase);
    realtime predicted;
    realtime seen = -1.0;
    link_reset(where, write_end, held);
    sweep_resets++;
    if (!latency_fixed) begin
      // lnk_ready held low, or an idle link, shows no edge at the pins
      if (held || where == CUT_NONE)
        return;
      if (!held_partial || held_valid_fall < write_end - LAST_SCLK || !same_time(held_valid_fall, held_taken_edge)) begin
        fail($sformatf("%s: reset at lnk_clk phase %0.2f ns did not cut a tile with lnk_valid falling at an edge (fall %0.3f ns, last sample %0.3f ns)",
                       test, lnk_phase(write_end + WRITE_LEAD), held_valid_fall, held_taken_edge));
        return;
      end
      if (held_taken_edge - 3 * LNK_PERIOD - write_end > latency_low)
        latency_low = held_taken_edge - 3 * LNK_PERIOD - write_end;
      if (held_taken_edge - 2 * LNK_PERIOD - write_end < latency_high)
        latency_high = held_taken_edge - 2 * LNK_PERIOD - write_end;
      return;
    end

    predicted = lnk_edge_after(lnk_edge_after(lnk_edge_after(write_end + latency)));
    if (held_partial && !held && held_taken_edge > write_end - LAST_SCLK) begin
      seen = held_taken_edge;
      if (!same_time(held_valid_fall, held_taken_edge))
        fail($sformatf("%s: lnk_valid fell at %0.3f ns, the last nibble was taken at the edge at %0.3f ns",
                       test, held_valid_fall, held_taken_edge));
    end
    if (seen > 0.0) begin
      edges_seen++;
      if (!same_time(seen, predicted))
        fail($sformatf("%s: link reset at the lnk_clk edge at %0.3f ns, expected at %0.3f ns (write ended at %0.3f ns)",
                       test, seen, predicted, write_end));
    end
  endtask

  // Resets each sweep must have made: every payload one and every one
  // asked for in trailers or with lnk_ready low, and some on an idle link,
  // since the case leaves few idle gaps clear of its own SPI writes
  task automatic report_sweep(input int trailers, input int held, input int idle);
    $display("%s: %0d resets at set places in the lnk_clk cycle (%0d in payloads, %0d in trailers, %0d with lnk_ready low, %0d on an idle link), %0d of them at an edge seen at the pins",
             test, sweep_resets, sweep_done[SWEEP_PAYLOAD], sweep_done[SWEEP_TRAILER], sweep_done[SWEEP_HELD],
             sweep_done[SWEEP_IDLE], edges_seen);
    if (sweep_done[SWEEP_PAYLOAD] != SWEEP || sweep_done[SWEEP_TRAILER] != trailers
        || sweep_done[SWEEP_HELD] != held || sweep_done[SWEEP_IDLE] < idle)
      fail($sformatf("%s: the sweep is short of resets; the case is too short", test));
    if (!latency_fixed)
      fail($sformatf("%s: the delay of CTRL.LNK_RST was never fixed", test));
  endtask

  // The delay from a write's end to the CTRL register: exactly one whole
  // number of sys_clk cycles must fit the resets so far. The register may
  // change before spi_cs_n rises, but not before LAST_SCLK, nor more than 12
  // cycles after the end.
  task automatic fix_latency();
    int fits = 0;
    int cycles = 0;
    for (int m = -8; m <= 12; m++)
      if (m * sys_period + WRITE_LEAD > latency_low && m * sys_period + WRITE_LEAD < latency_high) begin
        fits++;
        cycles = m;
      end
    $display("%s: %0d resets put CTRL.LNK_RST on sys_clk %0.3f to %0.3f ns after the write, %0d whole cycles fit",
             test, sweep_done[SWEEP_PAYLOAD], latency_low, latency_high, fits);
    if (fits != 1) begin
      fail($sformatf("%s: no single sys_clk delay of CTRL.LNK_RST fits the link's reset edges", test));
    end else begin
      latency = cycles * sys_period + WRITE_LEAD;
      latency_fixed = 1'b1;
      $display("%s: CTRL.LNK_RST changes at sys_clk edge %0d from the one that the write leads, %0.3f ns from its end",
               test, cycles, latency);
    end
  endtask

  // A trailer sent with lnk_ready high, found at word 2: its first nibble is
  // launched 8 x (tile_words - 3) edges after the sample that took header
  // word 1's last nibble. The register must change between that launch and
  // five edges later, at the sys_clk edge nearest phase, so that 3 to 7
  // nibbles of the trailer are taken.
  task automatic trailer_reset(input realtime phase);
    realtime first = u_link.taken_edge + 8 * LNK_PERIOD * (u_link.tile_words - 3);
    realtime change = sys_rise + sys_period * $ceil((first + 1.0 - sys_rise) / sys_period);
    realtime best = change;
    int taken;
    for (; change < first + 5 * LNK_PERIOD; change += sys_period)
      if (phase_miss(change, phase) < phase_miss(best, phase))
        best = change;
    taken = int'((lnk_edge_after(lnk_edge_after(lnk_edge_after(best))) - first) / LNK_PERIOD);
    aligned_reset(CUT_TRAILER, 0.0, 1'b0, best - latency);
    if (u_link.cut_nibble != taken)
      fail($sformatf("%s: the reset cut the trailer after nibble %0d, expected after %0d", test,
                     u_link.cut_nibble, taken));
  endtask

  // Sweeps: payloads to fix the delay, then trailers, lnk_ready held low,
  // or an idle link. A sweep goes on after the last pixel while tiles are
  // still to come from the output memory.
  localparam int SWEEP_PAYLOAD = 0;
  localparam int SWEEP_TRAILER = 1;
  localparam int SWEEP_HELD = 2;
  localparam int SWEEP_IDLE = 3;

  task automatic sweep(input int kind, input int count);
    int after = u_link.tiles;
    for (int n = 0; n < count && traffic(); n++) begin
      realtime phase = (n + 0.5) * LNK_PERIOD / count;
      case (kind)
        SWEEP_TRAILER:
          while (traffic() && !(u_link.word_in_tile == 2 && u_link.nibble_in_word == 0 && u_link.trailer
                              && u_link.tile_words >= 24 && stop_free(after)))
            #(LNK_PERIOD / 4);
        SWEEP_IDLE:
          while (traffic() && (u_link.mid_tile() || $realtime - u_link.last_nibble < 400.0 || !link_spare_for(after)))
            #(LNK_PERIOD);
        // With lnk_ready low the tile stops at word 2, so a short one will do,
        // and the sweep can use the frames of small budgets, where the link
        // has time to spare at either pixel rate
        SWEEP_HELD:
          while (traffic() && !(u_link.word_in_tile == 2 && u_link.tile_words >= 6 && link_spare_for(after)))
            #(LNK_PERIOD);
        default:
          while (traffic() && !(u_link.word_in_tile == 2 && u_link.tile_words >= 32 && link_free_for(after)))
            #(LNK_PERIOD);
      endcase
      after = u_link.tiles + 2;
      if (!traffic())
        break;
      case (kind)
        SWEEP_TRAILER: trailer_reset(phase);
        SWEEP_IDLE: aligned_reset(CUT_NONE, phase, 1'b0, 0.0);
        SWEEP_HELD: begin
          u_link.ready_mode = 2;
          #(4 * LNK_PERIOD);
          aligned_reset(CUT_PAYLOAD, phase, 1'b1, 0.0);
        end
        default: aligned_reset(CUT_PAYLOAD, phase, 1'b0, 0.0);
      endcase
      sweep_done[kind]++;
    end
    if (kind == SWEEP_PAYLOAD && !latency_fixed)
      fix_latency();
  endtask

  // lnk_clk stopped across a link reset
  // The formatter stops lnk_clk high after the edge E0 that launches a chosen
  // nibble, or on an idle link, or with lnk_ready held low, and restarts it
  // more than 12 sys_clk cycles after the last CTRL write. A pulse of
  // CTRL.LNK_RST made while it is stopped must be ignored, and the tile goes
  // on where it stopped. A bit still set at the restart must reset the link
  // at the restart's second edge E2: the formatter takes the nibbles
  // launched at E0, E1 and E2 and no more, and the tile comes again from
  // word 0 unless its last nibble was among them.
  localparam int AT_PAYLOAD = 0;
  localparam int AT_TRAILER = 1;
  localparam int AT_THIRD_LAST = 2;
  localparam int AT_SECOND_LAST = 3;
  localparam int AT_LAST = 4;
  localparam int AT_IDLE = 5;
  localparam int AT_READY_LOW = 6;

  int stops = 0;

  // A stop, or a reset aimed into a trailer, may wait for the rest of a tile
  // of up to 65 words, so the case's next SPI write must be further off than
  // for link_reset
  function automatic bit stop_free(input int after);
    return u_link.tiles >= after && $realtime + 25000.0 < next_action_start();
  endfunction

  // Tiles still to come, from the camera or from the output memory
  function automatic bit traffic();
    return playing || !u_link.done();
  endfunction

  // The idle link is found before the first tile, and lnk_ready low early
  localparam int STOP_PLACES [7] = '{AT_IDLE, AT_READY_LOW, AT_PAYLOAD, AT_TRAILER, AT_THIRD_LAST,
                                     AT_SECOND_LAST, AT_LAST};

  task automatic stopped_reset(input bit hold, input int place, inout int after);
    string what;
    int mode;
    int first_rise;
    int nibbles_before;
    int taken;
    int least;
    int most;
    bit valid_at_stop;
    logic [3:0] d_at_stop;
    bit partial;

    case (place)
      AT_PAYLOAD: what = "a payload nibble";
      AT_TRAILER: what = "trailer nibble 3";
      AT_THIRD_LAST: what = "the third last nibble";
      AT_SECOND_LAST: what = "the second last nibble";
      AT_LAST: what = "the last nibble";
      AT_IDLE: what = "an idle link";
      default: what = "lnk_ready low";
    endcase
    what = {test, ": ", hold ? "bit held across the restart" : "pulse while stopped", ", ", what};

    // Stop, with lnk_ready high from the tile's word 2
    mode = u_link.ready_mode;
    if (place == AT_IDLE) begin
      while (traffic() && (u_link.mid_tile() || $realtime - u_link.last_nibble < 400.0 || !stop_free(after)))
        #(LNK_PERIOD);
      if (!traffic())
        return;
      u_link.ready_mode = 0;
      u_link.stop = 1'b1;
    end else begin
      while (traffic() && !(u_link.word_in_tile == 2 && u_link.nibble_in_word == 0 && u_link.tile_words >= 8
                            && (u_link.trailer || place != AT_TRAILER) && stop_free(after)))
        #(LNK_PERIOD / 4);
      if (!traffic())
        return;
      u_link.ready_mode = 0;
      case (place)
        AT_TRAILER: u_link.stop_left = 5;
        AT_THIRD_LAST: u_link.stop_left = 3;
        AT_SECOND_LAST: u_link.stop_left = 2;
        AT_LAST: u_link.stop_left = 1;
        AT_READY_LOW: begin
          #(20 * LNK_PERIOD);
          u_link.ready_mode = 2;
          u_link.after_fall = 0;
          #(6 * LNK_PERIOD);
          u_link.stop = 1'b1;
        end
        default: u_link.stop_left = 8 * (u_link.tile_words - 2) - 13;
      endcase
    end
    wait (u_link.stopped);
    after = u_link.tiles + (hold ? 2 : 1);
    first_rise = u_link.rises + 1;
    valid_at_stop = lnk_valid;
    d_at_stop = lnk_d;
    nibbles_before = u_link.nibbles;

    // CTRL writes with lnk_clk stopped
    ctrl = ctrl | CTRL_LNK_RST;
    u_spi.write(REG_CTRL, ctrl);
    if (!hold) begin
      ctrl = ctrl & ~CTRL_LNK_RST;
      u_spi.write(REG_CTRL, ctrl);
    end
    #(12 * sys_period + 100.0);
    if (lnk_valid !== valid_at_stop || lnk_d !== d_at_stop)
      fail($sformatf("%s: lnk_valid %b lnk_d %h changed to %b %h while lnk_clk was stopped", what,
                     valid_at_stop, d_at_stop, lnk_valid, lnk_d));

    // Restart. A pulse must leave the two nibbles due at E1 and E2 of a tile
    // in flight. A held bit resets the link at E2, whose nibble is still
    // offered, and lnk_valid must fall at E3.
    u_link.stop = 1'b0;
    wait (u_link.rises == first_rise + (hold ? 2 : 1));
    if (hold)
      u_link.quiet = 1'b1;
    #(1.0);
    taken = u_link.nibbles - nibbles_before;
    most = hold ? 3 : 2;
    least = most;
    if (place == AT_SECOND_LAST && hold)
      least = 2;
    else if (place == AT_LAST)
      least = 1;
    else if (place == AT_IDLE)
      least = 0;
    else if (place == AT_READY_LOW) begin
      least = 0;
      most = 0;
    end
    $display("%s: lnk_valid %b at the stop, %0d nibbles taken after the restart", what, valid_at_stop, taken);
    if (taken < least || taken > most)
      fail($sformatf("%s: %0d nibbles taken after the restart, expected %0d to %0d", what, taken, least, most));
    stops++;
    if (!hold) begin
      u_link.ready_mode = mode;
      return;
    end

    // Held: quiet from E3 until the release
    if (lnk_valid !== 1'b0)
      fail($sformatf("%s: lnk_valid still high after the third edge after the restart", what));
    if (taken == 3 && !same_time(valid_fall, u_link.last_rise))
      fail($sformatf("%s: lnk_valid fell at %0.3f ns, the third edge after the restart was at %0.3f ns",
                     what, valid_fall, u_link.last_rise));
    #(real'($urandom_range(1500, 500)));
    partial = u_link.drop_partial();
    if (partial != (place == AT_PAYLOAD || place == AT_TRAILER || place == AT_READY_LOW
                    || (place == AT_SECOND_LAST && taken == 3) || (place == AT_LAST && taken > 1)
                    || (place == AT_IDLE && taken > 0)))
      fail($sformatf("%s: the reset %s a tile", what, partial ? "cut" : "did not cut"));
    if (place == AT_TRAILER && !(u_link.cut_trailer && u_link.cut_nibble == 6))
      fail($sformatf("%s: the tile was cut at word %0d nibble %0d, expected after trailer nibble 5", what,
                     u_link.cut_word, u_link.cut_nibble));
    u_link.ready_mode = 0;
    ctrl = ctrl & ~CTRL_LNK_RST;
    u_spi.write(REG_CTRL, ctrl);
    u_link.quiet = 1'b0;
    nibbles_before = u_link.nibbles;
    if (partial) begin
      #(12 * sys_period + 11.5 * LNK_PERIOD);
      if (u_link.nibbles == nibbles_before)
        fail($sformatf("%s: no nibble within %0.1f ns of the release", what, 12 * sys_period + 11.5 * LNK_PERIOD));
    end
    u_link.ready_mode = mode;
  endtask

  task automatic stops_thread(input bit hold);
    int after = 0;
    foreach (STOP_PLACES[i])
      if (hold || STOP_PLACES[i] != AT_THIRD_LAST)
        stopped_reset(hold, STOP_PLACES[i], after);
  endtask

  // Resets in the payload of four long tiles, in the trailer of two tiles
  // stopped there by lnk_ready, in the trailer of tiles sent with lnk_ready
  // high, by writes timed from the tile's length, at the trailer's last
  // nibble, and between tiles. Each
  // waits for a tile at least two after the last one cut, with no scheduled
  // SPI write near.
  localparam realtime TRAILER_AIM [6] = '{60.0, 100.0, 20.0, 120.0, 40.0, 80.0};

  int timed_tries = 0;
  localparam int LAST_AIMS = 12;
  int last_tries = 0;

  function automatic bit link_free_for(input int after);
    return u_link.tiles >= after && $realtime + 9000.0 < next_action_start();
  endfunction

  // A reset holds the link for several microseconds, which the case's blanking
  // does not allow for. At 25 Mpixel/s a frame of 64-word tiles leaves the
  // link almost no time to spare, so the sweeps that can use any frame also
  // wait until no more tiles wait for the link than the output memory's eight
  // slots hold.
  localparam int SLOTS = 8;

  function automatic bit link_spare_for(input int after);
    return link_free_for(after) && tiles_waiting() <= SLOTS;
  endfunction

  // Tiles of the strips that the camera has sent and the link has not
  function automatic int tiles_waiting();
    longint now = u_camera.edges - origin;
    longint into;
    int lines;
    int strips;
    int ready = 0;
    for (int f = 0; f < frame_count && now > frame_start[f]; f++) begin
      into = now - frame_start[f] - frame_gap[f];
      lines = (into < 0) ? 0 : int'((into + frame_gap[f]) / (width_px(f) + frame_gap[f]));
      if (lines > frame_height[f])
        lines = frame_height[f];
      strips = (lines == frame_height[f]) ? (lines + 15) / 16 : lines / 16;
      if (frame_cut[f] >= 0 && lines > frame_cut[f])
        strips = frame_cut[f] / 16;
      ready += strips * (frame_width[f] + 1);
    end
    return ready - u_link.tiles;
  endfunction

  task automatic link_resets_thread();
    int after = 0;
    realtime first_trailer;
    for (int n = 0; n < 4 && playing; n++) begin
      while (playing && !(u_link.word_in_tile == 2 && u_link.tile_words >= 32 && link_free_for(after)))
        #(LNK_PERIOD);
      after = u_link.tiles + 2;
      if (playing)
        link_reset(CUT_PAYLOAD, 0.0, 1'b0);
    end

    for (int n = 0; n < 2 && playing; n++) begin
      while (playing && !(u_link.in_trailer() && u_link.nibble_in_word >= 2 && link_free_for(after)))
        #(LNK_PERIOD);
      after = u_link.tiles + 2;
      if (playing) begin
        u_link.ready_mode = 2;
        #(4 * LNK_PERIOD);
        link_reset(CUT_TRAILER, 0.0, 1'b1);
      end
    end

    // The trailer's first nibble is taken (tile_words - 3) x 8 + 1 periods
    // after the last nibble of header word 1. The write's end moves from try
    // to try over the CTRL write's latency and stays clear of the trailer's
    // last nibble, at which the writes below aim.
    timed_tries = 0;
    while (playing && link_resets_trailer < 4 && timed_tries < $size(TRAILER_AIM)) begin
      while (playing && !(u_link.word_in_tile == 2 && u_link.nibble_in_word == 0 && u_link.trailer
                          && u_link.tile_words >= 24 && link_free_for(after)))
        #(LNK_PERIOD / 4);
      after = u_link.tiles + 2;
      if (playing) begin
        first_trailer = u_link.last_nibble + ((u_link.tile_words - 3) * 8 + 1) * LNK_PERIOD;
        link_reset(CUT_ANY, first_trailer + TRAILER_AIM[timed_tries], 1'b0);
        timed_tries++;
      end
    end

    // Then writes aimed at the trailer's last nibble, 150 to 205 ns after the
    // trailer's first, in 5 ns steps. A reset that clears lnk_valid before the
    // formatter takes that nibble must have the tile sent again from word 0,
    // and one that comes later must not (design review, case R7).
    last_tries = 0;
    for (int n = 0; n < LAST_AIMS && playing; n++) begin
      while (playing && !(u_link.word_in_tile == 2 && u_link.nibble_in_word == 0 && u_link.trailer
                          && u_link.tile_words >= 24 && link_free_for(after)))
        #(LNK_PERIOD / 4);
      after = u_link.tiles + 2;
      if (playing) begin
        first_trailer = u_link.last_nibble + ((u_link.tile_words - 3) * 8 + 1) * LNK_PERIOD;
        link_reset(CUT_ANY, first_trailer + 150.0 + 5.0 * n, 1'b0);
        last_tries++;
      end
    end

    while (playing && (u_link.mid_tile() || $realtime - u_link.last_nibble < 400.0
                       || $realtime + 9000.0 > next_action_start()))
      #(LNK_PERIOD);
    if (playing)
      link_reset(CUT_NONE, 0.0, 1'b0);

    sweep(SWEEP_PAYLOAD, SWEEP);
    sweep(SWEEP_TRAILER, SWEEP);
  endtask

  task automatic run_lnkreset();
    load_case("crc_lnkreset");
    configure_first();
    link_resets = 0;
    link_resets_mid = 0;
    link_resets_trailer = 0;
    fork
      play_case(1'b1);
      begin
        #(2000.0);
        link_resets_thread();
      end
    join
    wait_stream("lnkreset");
    check_after_case("lnkreset");
    check_trailers("lnkreset");
    expect_tile_check("lnkreset: after the link resets", 1'b1);
    $display("lnkreset: %0d link resets, %0d in mid-tile, %0d of them in a trailer (%0d timed tries, %0d aimed at the last nibble), %0d tiles cut and sent again",
             link_resets, link_resets_mid, link_resets_trailer, timed_tries, last_tries, u_link.cut);
    if (last_tries < LAST_AIMS)
      fail($sformatf("lnkreset: only %0d of %0d resets aimed at a trailer's last nibble; the case is too short",
                     last_tries, LAST_AIMS));
    if (link_resets_mid < 7)
      fail($sformatf("lnkreset: only %0d resets in mid-tile; the case is too short", link_resets_mid));
    if (link_resets_trailer < 3)
      fail($sformatf("lnkreset: only %0d resets in a trailer, %0d of them with lnk_ready high",
                     link_resets_trailer, link_resets_trailer - 2));
    report_sweep(SWEEP, 0, 0);
  endtask

  task automatic run_ready();
    load_case("crc_mixed");
    configure_first();
    u_link.ready_mode = 3;
    fork
      play_case(1'b1);
      stops_thread(1'b0);
    join
    wait_stream("ready");
    u_link.ready_mode = 0;
    $display("ready: lnk_ready fell %0d times, %0d of them in a trailer, at most %0d nibbles came after a fall",
             u_link.ready_falls, u_link.trailer_falls, u_link.most_after_fall);
    check_after_case("ready");
    check_trailers("ready");
    if (stops != AT_READY_LOW)
      fail($sformatf("ready: lnk_clk stopped across %0d pulses of %0d; the case is too short", stops, AT_READY_LOW));
    if (u_link.trailer_falls < case_tiles / 2)
      fail($sformatf("ready: lnk_ready fell in only %0d trailers of %0d tiles", u_link.trailer_falls, case_tiles));
  endtask

  // System reset in mid-traffic, then the case again from its start
  task automatic run_sysreset();
    load_case("directed");
    u_link.compare = 1'b0;
    u_link.tile_check = 1'b1;
    u_spi.write(REG_TILE_CHECK, 16'h0001);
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
    expect_tile_check("sysreset: after reset", 1'b0);
    u_link.tile_check = 1'b0;
    load_case("directed");
    configure_first();
    play_case(1'b1);
    wait_stream("sysreset");
    check_after_case("sysreset");
    check_trailers("sysreset");
  endtask

  // The pulse starts in test mode, where every reset synchroniser is
  // bypassed, so the link's output flops clear at once, mid-tile as they
  // are. sys_rst_n is then released for eight sys_clk cycles, still in test
  // mode: no tile is published after the reset, so the link, now clocked by
  // sys_clk, must not raise lnk_valid, as it would with a sender left in
  // mid-tile. The formatter is disarmed meanwhile, because lnk_fclk follows
  // sys_clk.
  task automatic pulse_reset();
    bit sent = 1'b0;
    #(0.31 * LNK_PERIOD);
    u_link.armed = 1'b0;
    test_mode = 1'b1;
    sys_rst_n = 1'b0;
    in_reset = 1'b1;
    #(1.0);
    if (lnk_valid !== 1'b0 || lnk_d !== 4'h0)
      fail($sformatf("sysreset: lnk_valid %b lnk_d %h with sys_rst_n low in test mode", lnk_valid, lnk_d));
    #(2 * sys_period);
    sys_rst_n = 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(negedge sys_clk);
      if (lnk_valid !== 1'b0)
        sent = 1'b1;
    end
    if (sent)
      fail("sysreset: lnk_valid rose in test mode after a reset, with no tile published");
    sys_rst_n = 1'b0;
    #(2 * sys_period);
    test_mode = 1'b0;
    #(1.0);
    u_link.armed = 1'b1;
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
    run_plain("pixreset", "crc_pixreset", 1'b1);
    if (stops != AT_READY_LOW + 1)
      fail($sformatf("pixreset: lnk_clk stopped across %0d held link resets of %0d; the case is too short",
                     stops, AT_READY_LOW + 1));
    expect_tile_check("pixreset: after the pixel resets", 1'b1);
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
    u_link.tile_check = 1'b1;
    u_spi.write(REG_TILE_CHECK, 16'h0001);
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
        #(6.5 * 16 * 34 * u_camera.period);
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
    check_trailers("errors");
    if (u_link.trailers != u_link.tiles)
      fail($sformatf("errors: %0d trailers in %0d tiles with TILE_CHECK set", u_link.trailers, u_link.tiles));
  endtask

  // Pixel clock above sys_clk
  // Lines of 16 pixels at 0.89 sys_clk periods (10.5 ns at 85 MHz) with 16
  // idle cycles between them: the FIFO gains about one entry in nine, and the
  // writer sees at most six in flight behind the pointer crossings, so none
  // may be dropped and the stream is exact. A long line at 0.7 sys_clk periods
  // must then overflow the FIFO.
  task automatic run_fastpix();
    logic [15:0] status;
    load_case("fastpix");
    configure_first();
    play_case(1'b0);
    wait_stream("fastpix");
    check_after_case("fastpix");
    check_trailers("fastpix");

    u_link.compare = 1'b0;
    u_camera.period = 0.7 * sys_period;
    own_frame(16 * (frame_width[0] + 1), 16, 5, 200, 900);
    u_camera.period = fast_period;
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
  logic [6:0] alias_base [6] = '{REG_ID, REG_WIDTH, REG_BUDGET, REG_IRQ_EN, REG_LANES, REG_TILE_CHECK};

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
    u_spi.expect_reg(REG_TILE_CHECK, 16'h0000, 16'hFFFF, "spi: TILE_CHECK reset value");

    // Undefined addresses read 0 and ignore writes. Registers that read
    // other than 0 are looked for at the addresses that differ from theirs
    // in one of the upper address bits.
    u_spi.write(REG_WIDTH, 16'h002A);
    u_spi.write(REG_BUDGET, 16'h0005);
    u_spi.write(REG_IRQ_EN, 16'h0003);
    u_spi.write(REG_TILE_CHECK, 16'h0001);
    for (int a = 8'h0B; a < 8'h10; a++)
      if (a != REG_TILE_CHECK)
        u_spi.expect_reg(7'(a), 16'h0, 16'hFFFF, "spi: undefined address");
    foreach (alias_base[i])
      for (int b = 4; b < 7; b++)
        u_spi.expect_reg(alias_base[i] | 7'(1 << b), 16'h0, 16'hFFFF, "spi: undefined address");
    u_spi.expect_reg(7'h7F, 16'h0, 16'hFFFF, "spi: undefined address");
    u_spi.write(REG_WIDTH, 16'h003F);
    u_spi.write(REG_BUDGET, 16'h00F8);
    u_spi.write(REG_IRQ_EN, 16'h0000);
    u_spi.write(REG_TILE_CHECK, 16'h0000);
    u_spi.write(7'h0B, 16'hFFFF);
    u_spi.write(7'h41, 16'hFFFF);
    u_spi.write(7'h4C, 16'hFFFF);
    u_spi.write(7'h7F, 16'hFFFF);
    u_spi.expect_reg(7'h0B, 16'h0, 16'hFFFF, "spi: undefined address after a write");
    u_spi.expect_reg(7'h7F, 16'h0, 16'hFFFF, "spi: undefined address after a write");
    u_spi.expect_reg(REG_TILE_CHECK, 16'h0, 16'hFFFF, "spi: TILE_CHECK after writes to its aliases");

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
    write_back(REG_TILE_CHECK, 16'hFFFF, 16'h0001);
    write_back(REG_TILE_CHECK, 16'hFFFE, 16'h0000);
    write_back(REG_TILE_CHECK, 16'h0001, 16'h0001);
    write_back(REG_TILE_CHECK, 16'h0000, 16'h0000);
    write_back(REG_CTRL, 16'h0001, 16'h0001);
    write_back(REG_CTRL, 16'hFFFE, 16'h0002);
    write_back(REG_CTRL, 16'h0003, 16'h0003);
    write_back(REG_CTRL, 16'hFFFC, 16'h0000);
    u_spi.expect_reg(REG_TILE_CHECK, 16'h0, 16'hFFFF, "spi: TILE_CHECK after CTRL was written with ones");
    u_spi.write(REG_TILE_CHECK, 16'h0001);
    write_back(REG_CTRL, 16'h0002, 16'h0002);
    write_back(REG_CTRL, 16'h0000, 16'h0000);
    u_spi.expect_reg(REG_TILE_CHECK, 16'h1, 16'hFFFF, "spi: TILE_CHECK after CTRL was written with its reset bits");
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

    // A one-tile frame with its trailer: frame done after the trailer's last
    // nibble
    u_spi.write(REG_WIDTH, 16'h0000);
    u_spi.write(REG_BUDGET, 16'd64);
    u_link.tile_check = 1'b1;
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
    if (u_link.trailers != 1)
      fail("spi: the frame's tile had no trailer with TILE_CHECK set");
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

    // sys_frame_done falls at the next frame start; the next two frames go
    // without the trailer
    u_spi.write(REG_TILE_CHECK, 16'h0000);
    u_link.tile_check = 1'b0;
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
    check_trailers("spi");
    lane_cycles_check();
  endtask

  // TILE_CYCLES by lane
  // Tiles go to the lowest-numbered free lane, so in a one-strip frame of four
  // tiles that starts with every lane idle, tile n is coded by lane n. A noise
  // tile among flat ones is the strip's slowest, and the lane that codes it
  // must count the same cycles in each of the four places, give or take the
  // packer's back-pressure.
  localparam int CYCLES_SPREAD = 64;

  task automatic lane_cycles_check();
    int cycles [LANES];
    int first;
    logic [15:0] value;
    u_spi.write(REG_WIDTH, 16'd3);
    u_spi.write(REG_BUDGET, 16'd248);
    for (int lane = 0; lane < LANES; lane++) begin
      first = u_link.tiles;
      u_spi.write(REG_TILE_CYCLES, 16'h0);
      u_camera.drive(1'b0, 1'b0, 12'h0);
      u_camera.idle(2, 1'b1);
      for (int y = 0; y < 16; y++) begin
        u_camera.line_one_busy(64, lane, 1000 + y);
        u_camera.idle(2, 1'b1);
      end
      u_camera.idle(4, 1'b0);
      wait_tiles(first + 4, 400000.0, "spi: strip with one noise tile");
      wait_link_idle(5000.0);
      u_spi.read(REG_TILE_CYCLES, value);
      cycles[lane] = value;
    end
    $display("spi: TILE_CYCLES %0d, %0d, %0d and %0d with the noise tile coded by lanes 0 to 3",
             cycles[0], cycles[1], cycles[2], cycles[3]);
    for (int lane = 0; lane < LANES; lane++)
      if (cycles[lane] == 0 || cycles[lane] > 4096
          || cycles[lane] > cycles[0] + CYCLES_SPREAD || cycles[lane] + CYCLES_SPREAD < cycles[0])
        fail($sformatf("spi: TILE_CYCLES %0d with the noise tile on lane %0d, %0d on lane 0; expected within %0d",
                       cycles[lane], lane, cycles[0], CYCLES_SPREAD));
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
    if (!$value$plusargs("period_ns=%f", sys_period))
      sys_period = 11.764;
    pix_period = 4 * sys_period + PIX_OFFSET;
    fast_period = FAST_PIX_RATIO * sys_period;
    u_camera.period = (test == "fastpix") ? fast_period : pix_period;
    $display("run %s, sys_clk period %0.3f ns, pix_clk period %0.3f ns", test, sys_period, u_camera.period);
    bring_up();
    case (test)
      "workload": run_plain(test, "crc_workload");
      "directed": run_plain(test, "crc_switch");
      "stall": run_plain(test, "stall");
      "frames": run_frames();
      "config": run_config();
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
