// Link reset race on the routed chip: CTRL.LNK_RST set at a chosen time around the edge where
// the formatter takes a tile's last nibble, one tile end after another

`timescale 1ns/1ps

module race_chip_tb;

  import wic_tb_pkg::*;

  localparam logic [6:0] REG_TILE_CHECK = 7'h0C;
  localparam realtime LNK_PERIOD = 20.0;
  // The SPI host's rising edge 24, after which a write is handed to sys_clk, comes this long
  // after the start of the write (100 ns clock, a half period before the first edge)
  localparam realtime SPI_EDGE_24 = 2350.0;
  localparam int MAX_EVENTS = 4096;

  // Pins
  logic       sys_clk;
  logic       sys_rst_n;
  logic       lnk_clk;
  logic       lnk_ready;
  wire  [3:0] scan_out;
  wire        pix_clk;
  wire  [5:0] pix_d;
  wire        pix_lval;
  wire        pix_fval;
  wire  [3:0] lnk_d;
  wire        lnk_valid;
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'h0),
    .scan_out       (scan_out)
  );

  wic_camera u_camera (
    .pix_clk  (pix_clk),
    .pix_d    (pix_d),
    .pix_lval (pix_lval),
    .pix_fval (pix_fval)
  );

  wic_spi_host u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  race_formatter u_fmt (
    .lnk_clk   (lnk_clk),
    .lnk_fclk  (lnk_fclk),
    .lnk_d     (lnk_d),
    .lnk_valid (lnk_valid)
  );

  // Settings
  int      width_m1 = 3;
  int      budget = 16;
  int      lines = 32;
  int      resolve = 0;
  realtime sys_period = 11.764;
  realtime sys_phase = 1.3;
  realtime lnk_phase = 3.3;
  realtime code_wait = 40000.0;
  realtime spi_lead = 3.0;
  realtime hold_time = 300.0;
  realtime limit_ns = 0.0;

  // Synchroniser first stages: resolution of a violated stage, and the probe of lnk_clear
  bit stages_armed = 1'b0;
  `include "race_stages.svh"

  // System clock. The low phase after edge n is lengthened by stretch[n], which moves every
  // later edge; a longer period never breaks timing inside the sys_clk domain.
  longint  sys_edges = 0;
  realtime sys_last = 0.0;
  realtime stretch [longint];

  initial begin
    sys_clk = 1'b0;
    #(sys_phase);
    forever begin
      sys_clk = 1'b1;
      sys_edges++;
      sys_last = $realtime;
      #(sys_period / 2);
      sys_clk = 1'b0;
      if (stretch.exists(sys_edges)) begin
        #(sys_period / 2 + stretch[sys_edges]);
        stretch.delete(sys_edges);
      end else begin
        #(sys_period / 2);
      end
    end
  end

  // Link clock, the formatter's, free running
  longint  lnk_edges = 0;
  realtime lnk_last = 0.0;

  initial begin
    lnk_clk = 1'b0;
    #(lnk_phase);
    forever begin
      lnk_clk = 1'b1;
      lnk_edges++;
      lnk_last = $realtime;
      #(LNK_PERIOD / 2);
      lnk_clk = 1'b0;
      #(LNK_PERIOD / 2);
    end
  end

  function automatic realtime lnk_time(input longint n);
    return lnk_last + (n - lnk_edges) * LNK_PERIOD;
  endfunction

  // lnk_ready changes 1 ns after a rising edge of lnk_clk
  task automatic set_ready(input logic value);
    @(posedge lnk_clk);
    #(1.0);
    lnk_ready = value;
  endtask

  // lnk_clear as a register write sets or clears it: the write is placed so that its toggle
  // reaches sys_clk spi_lead after a rising edge, and the low phase after the edge that takes it
  // is stretched so that the edge which loads lnk_clear comes exactly at target. load_edges is
  // the count of sys_clk edges from the one before the toggle to the loading one.
  int load_edges = 4;

  task automatic write_ctrl_at(input logic [15:0] value, input realtime target);
    longint steps;
    realtime first;
    realtime delta;
    realtime start;
    if (stretch.size() != 0)
      fail("bench: a stretch of sys_clk is still pending");
    steps = longint'($floor((target - load_edges * sys_period - sys_last) / sys_period));
    first = sys_last + steps * sys_period;
    delta = target - load_edges * sys_period - first;
    start = first + spi_lead - SPI_EDGE_24;
    if (start < $realtime + 1.0 || delta < 0.0) begin
      fail($sformatf("bench: CTRL write for %0.3f ns cannot be placed", target));
      return;
    end
    stretch[sys_edges + steps + 1] = delta;
    #(start - $realtime);
    u_spi.write(REG_CTRL, value);
  endtask

  // The sys_clk edge that loaded lnk_clear last, and the time lnk_clear changed
  realtime clear_edge = 0.0;
  realtime clear_change = 0.0;

  always @(lnk_clear_probe) begin
    clear_change = $realtime;
    clear_edge = sys_last;
  end

  task automatic wait_clear(input logic value, input realtime limit, input string what);
    realtime deadline = $realtime + limit;
    while (lnk_clear_probe !== value && $realtime < deadline)
      #(1.0);
    if (lnk_clear_probe !== value)
      fail($sformatf("bench: lnk_clear did not become %b after %s", value, what));
  endtask

  // Bring-up: sys_rst_n is released where no clock edge is near, so that no reset
  // synchroniser starts from a violation
  function automatic realtime quiet_time(input realtime from);
    realtime best = from;
    realtime best_gap = -1.0;
    for (int i = 0; i < 2000; i++) begin
      realtime t = from + i * 0.1;
      realtime gap;
      realtime phase;
      phase = t - sys_last - $floor((t - sys_last) / sys_period) * sys_period;
      gap = phase < sys_period - phase ? phase : sys_period - phase;
      phase = t - lnk_last - $floor((t - lnk_last) / LNK_PERIOD) * LNK_PERIOD;
      if (phase < gap) gap = phase;
      if (LNK_PERIOD - phase < gap) gap = LNK_PERIOD - phase;
      phase = t - u_camera.last_edge - $floor((t - u_camera.last_edge) / u_camera.period) * u_camera.period;
      if (phase < gap) gap = phase;
      if (u_camera.period - phase < gap) gap = u_camera.period - phase;
      if (gap > best_gap) begin
        best_gap = gap;
        best = t;
      end
    end
    return best;
  endfunction

  task automatic bring_up();
    realtime release_at;
    stages_armed = 1'b0;
    lnk_ready = 1'b0;
    u_fmt.enabled = 1'b0;
    sys_rst_n = 1'b1;
    #(1.0);
    sys_rst_n = 1'b0;
    #(1.0);
    u_spi.release_select();
    u_camera.idle(10, 1'b0);
    release_at = quiet_time($realtime + 10.0);
    #(release_at - $realtime);
    stages_armed = 1'b1;
    sys_rst_n = 1'b1;
    $display("race RESET %0d", longint'($realtime * 1000.0));
    #(500.0);
    u_spi.write(REG_WIDTH, 16'(width_m1));
    u_spi.write(REG_BUDGET, 16'(budget));
    u_spi.write(REG_TILE_CHECK, 16'h0001);
    u_fmt.drop();
    u_fmt.poisoned = 1'b0;
    u_fmt.enabled = 1'b1;
  endtask

  // Calibration of load_edges: a write placed for the assumed count shows the real one by
  // where lnk_clear changes, and a second write must then land exactly
  task automatic calibrate();
    realtime target;
    for (int pass = 0; pass < 2; pass++) begin
      target = lnk_time(lnk_edges + 200) + LNK_PERIOD / 2;
      write_ctrl_at(CTRL_LNK_RST, target);
      wait_clear(1'b1, 500.0, "the calibration write");
      $display("race CALIBRATE target %0d edge %0d change %0d load_edges %0d",
               longint'(target * 1000.0), longint'(clear_edge * 1000.0), longint'(clear_change * 1000.0),
               load_edges);
      if (pass == 1 && (clear_edge - target > 0.0005 || target - clear_edge > 0.0005))
        fail("bench: lnk_clear is not loaded at the planned sys_clk edge");
      load_edges += int'($floor((clear_edge - target) / sys_period + 0.5));
      #(hold_time);
      release_link();
    end
  endtask

  // The release of a link reset is placed in the middle of a lnk_clk period, so that the
  // reset synchroniser of the link sees no violation on its way out
  task automatic release_link();
    realtime target;
    target = lnk_time(lnk_edges + 130) + LNK_PERIOD / 2;
    write_ctrl_at(16'h0000, target);
    wait_clear(1'b0, 500.0, "the releasing write");
    u_fmt.drop();
  endtask

  // A frame of two strips, each tile of the same noise so that every frame codes the same
  // tiles; lnk_ready is held low until they are coded, and the link then runs
  int frames = 0;

  task automatic refill();
    set_ready(1'b0);
    $display("race REFILL %0d frame %0d", longint'($realtime * 1000.0), frames);
    u_camera.idle(4, 1'b0);
    u_camera.idle(2, 1'b1);
    for (int y = 0; y < lines; y++) begin
      u_camera.line_of(16 * (width_m1 + 1), 1000 + y);
      u_camera.idle(2, 1'b1);
    end
    u_camera.idle(4, 1'b0);
    frames++;
    #(code_wait);
    set_ready(1'b1);
  endtask

  function automatic bit tile_open();
    return u_fmt.tile_len > 0;
  endfunction

  // Waits for a tile whose header has come, then holds the link in it; ok is 0 when no tile
  // comes or the stream went unknown
  task automatic open_tile(output bit ok);
    realtime deadline = $realtime + 3000.0;
    ok = 1'b0;
    while (!tile_open() && !u_fmt.poisoned && $realtime < deadline)
      @(posedge lnk_clk);
    if (u_fmt.poisoned || !tile_open())
      return;
    set_ready(1'b0);
    repeat (6) @(posedge lnk_clk);
    ok = tile_open() && !u_fmt.poisoned;
  endtask

  // Edges from the rise of lnk_ready to the formatter's edge of the tile's last nibble, on
  // top of the nibbles left: measured on the first reference tile
  int resume_edges = -1;

  // A tile sent on without a reset, from the pause
  task automatic finish_tile(output bit ok);
    longint rise;
    int left;
    int tiles_before;
    left = u_fmt.tile_len - u_fmt.got;
    tiles_before = u_fmt.tiles;
    rise = lnk_edges + 1;
    set_ready(1'b1);
    while (u_fmt.tiles == tiles_before && lnk_edges < rise + left + 40 && !u_fmt.poisoned)
      @(posedge lnk_clk);
    ok = u_fmt.tiles != tiles_before && !u_fmt.poisoned;
    if (!ok)
      return;
    if (resume_edges < 0)
      resume_edges = int'(u_fmt.last_tile_edge - rise) - left;
    $display("race REFTILE %0d rise %0d left %0d end %0d", u_fmt.tiles, rise, left, u_fmt.last_tile_edge);
    if (u_fmt.last_tile_edge != rise + left + resume_edges)
      fail($sformatf("bench: a tile ended at lnk_clk edge %0d, planned %0d", u_fmt.last_tile_edge,
                     rise + left + resume_edges));
  endtask

  // One step: the link resumes so that the tile's last nibble is taken at edge last, and
  // lnk_clear rises at that edge plus offset
  task automatic run_event(input int number, input realtime offset);
    longint rise;
    longint last;
    int left;
    realtime target;
    left = u_fmt.tile_len - u_fmt.got;
    rise = lnk_edges + longint'($ceil((SPI_EDGE_24 + (load_edges + 2) * sys_period + 100.0
                                        - (offset < 0.0 ? offset : 0.0)
                                        - (left + resume_edges) * LNK_PERIOD) / LNK_PERIOD));
    if (rise < lnk_edges + 2)
      rise = lnk_edges + 2;
    last = rise + left + resume_edges;
    target = lnk_time(last) + offset;
    $display("race EVENT %0d %0d offset %0d last %0d at %0d left %0d got %0d resolve %0d",
             number, longint'($realtime * 1000.0), longint'(offset * 1000.0), last,
             longint'(lnk_time(last) * 1000.0), left, u_fmt.got, resolve);
    fork
      write_ctrl_at(CTRL_LNK_RST, target);
      begin
        while (lnk_edges < rise)
          @(posedge lnk_clk);
        #(1.0);
        lnk_ready = 1'b1;
      end
    join
    wait_clear(1'b1, 500.0, "a link reset");
    $display("race ARRIVE %0d edge %0d change %0d planned %0d", number, longint'(clear_edge * 1000.0),
             longint'(clear_change * 1000.0), longint'(target * 1000.0));
    #(hold_time);
    release_link();
    $display("race RELEASE %0d %0d", number, longint'($realtime * 1000.0));
  endtask

  // Steps from +events=FILE, one offset in ps a line
  int event_count = 0;
  realtime offsets [MAX_EVENTS];

  task automatic read_events();
    string path;
    int file;
    int value;
    if (!$value$plusargs("events=%s", path)) begin
      fail("bench: no +events=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("bench: cannot read %s", path));
      $finish;
    end
    while (event_count < MAX_EVENTS && $fscanf(file, "%d", value) == 1) begin
      offsets[event_count] = value / 1000.0;
      event_count++;
    end
    $fclose(file);
  endtask

  // Watchdog
  initial begin
    #(1.0);
    while (limit_ns == 0.0)
      #(100.0);
    #(limit_ns);
    fail($sformatf("watchdog: still going after %0.0f ns", limit_ns));
    $finish;
  end

  initial begin
    bit ok;
    int reference;
    int done_events;
    void'($value$plusargs("width=%d", width_m1));
    void'($value$plusargs("budget=%d", budget));
    void'($value$plusargs("lines=%d", lines));
    void'($value$plusargs("resolve=%d", resolve));
    void'($value$plusargs("sys_phase_ns=%f", sys_phase));
    void'($value$plusargs("lnk_phase_ns=%f", lnk_phase));
    void'($value$plusargs("code_wait_ns=%f", code_wait));
    void'($value$plusargs("spi_lead_ns=%f", spi_lead));
    read_events();
    if (!$value$plusargs("limit_ns=%f", limit_ns))
      limit_ns = 400000.0 + 30000.0 * event_count;
    if (!$value$plusargs("reference=%d", reference))
      reference = (lines / 16) * (width_m1 + 1);
    // The camera starts once its period is set: four sys_clk periods and 2 ps, as in the
    // chip bench, 47.058 ns at 85 MHz
    u_camera.period = 4.0 * sys_period + 0.002;
    $display("race START events %0d width %0d budget %0d lines %0d resolve %0d sys_period %0.3f",
             event_count, width_m1, budget, lines, resolve, sys_period);

    bring_up();
    calibrate();

    // Reference tiles, sent without a reset
    refill();
    $display("race REFERENCE start %0d", longint'($realtime * 1000.0));
    for (int i = 0; i < reference; i++) begin
      open_tile(ok);
      if (ok)
        finish_tile(ok);
      if (!ok) begin
        fail("bench: the reference tiles did not come");
        $finish;
      end
    end
    $display("race REFERENCE end %0d", longint'($realtime * 1000.0));

    // Steps
    done_events = 0;
    while (done_events < event_count) begin
      open_tile(ok);
      if (!ok && u_fmt.poisoned) begin
        $display("race POISONED %0d", longint'($realtime * 1000.0));
        bring_up();
        refill();
        continue;
      end
      if (!ok) begin
        refill();
        open_tile(ok);
        if (!ok) begin
          fail("bench: no tile after a refill");
          $finish;
        end
      end
      run_event(done_events, offsets[done_events]);
      done_events++;
    end
    // The tile after the last step's release shows whether that step's tile comes again
    open_tile(ok);
    if (!ok && !u_fmt.poisoned) begin
      refill();
      open_tile(ok);
    end
    set_ready(1'b1);
    #(3000.0);
    $display("race END %0d", done_events);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
