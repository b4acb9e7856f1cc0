diff --git a/tb/wic_chip_tb.sv b/tb/wic_chip_tb.sv
index 468ec10..d23d2df 100644
--- a/tb/wic_chip_tb.sv
+++ b/tb/wic_chip_tb.sv
@@ -120,6 +120,28 @@ module wic_chip_tb;
       fail($sformatf("an output is unknown: sys_frame_done %b sys_error %b spi_irq %b lnk_valid %b spi_miso %b",
                      sys_frame_done, sys_error, spi_irq, lnk_valid, spi_miso));
 
+  // Link outputs between edges
+  // lnk_d and lnk_valid may change only in the 12 ns after a rising edge of
+  // lnk_fclk, where a formatter does not sample them. sys_rst_n, which clears
+  // them at once, and test mode, which clocks them from sys_clk, are the
+  // exceptions. The edge is taken from the
+  // formatter's own lnk_clk, because in a zero-delay simulation the outputs
+  // switch in the time step of that edge.
+  realtime valid_fall = 0.0;
+
+  always @(lnk_valid or lnk_d)
+    if (armed && sys_rst_n === 1'b1 && test_mode === 1'b0 && $realtime - u_link.last_rise > LNK_PERIOD - 8.0)
+      fail($sformatf("lnk_valid %b lnk_d %h changed %0.3f ns after the last rising edge of lnk_clk (stopped %b)",
+                     lnk_valid, lnk_d, $realtime - u_link.last_rise, u_link.stopped));
+
+  always @(negedge lnk_valid)
+    valid_fall = $realtime;
+
+  realtime sys_rise = 0.0;
+
+  always @(posedge sys_clk)
+    sys_rise = $realtime;
+
   // sys_frame_done edges
   int done_rises = 0;
   realtime done_rise_time = 0.0;
@@ -375,6 +397,11 @@ module wic_chip_tb;
     action_count++;
   endtask
 
+  task automatic wait_until(input realtime at);
+    if ($realtime < at)
+      #(at - $realtime);
+  endtask
+
   // SPI writes of the schedule
   task automatic run_actions();
     realtime at;
@@ -382,13 +409,17 @@ module wic_chip_tb;
       action_next = a;
       at = u_camera.edge_time(origin + action_edge[a]);
       case (action_kind[a])
+        // The CTRL value is taken just before the write, because a link
+        // thread may write CTRL while this one waits for its time
         ACT_SET_PIX: begin
+          wait_until(at - SPI_WRITE_NS - SPI_GAP_NS);
           ctrl = ctrl | CTRL_PIX_RST;
           u_spi.write_ending_at(REG_CTRL, ctrl, at);
         end
         ACT_CLEAR_PIX: begin
           // The next frame's pix_fval rise is sampled exactly 4 pix_clk
           // cycles after this write ends
+          wait_until(at - SPI_WRITE_NS - SPI_GAP_NS);
           ctrl = ctrl & ~CTRL_PIX_RST;
           u_spi.write_ending_at(REG_CTRL, ctrl, at);
         end
@@ -551,11 +582,15 @@ module wic_chip_tb;
   // list of runs and fails while the case stays open.
 
   // Case runs: workload, frames, directed, stall, pixreset
-  task automatic run_plain(input string name, input string case_name);
+  task automatic run_plain(input string name, input string case_name, input bit held_stops = 1'b0);
     int cycles;
     load_case(case_name);
     configure_first();
-    play_case(1'b1);
+    fork
+      play_case(1'b1);
+      if (held_stops)
+        stops_thread(1'b1);
+    join
     wait_stream(name);
     check_after_case(name);
     tile_cycles_check(name, cycles);
@@ -609,6 +644,9 @@ module wic_chip_tb;
           #(LNK_PERIOD);
         if (playing)
           link_reset(CUT_PAYLOAD, 0.0, 1'b0);
+        sweep(SWEEP_PAYLOAD, SWEEP);
+        sweep(SWEEP_HELD, SWEEP);
+        sweep(SWEEP_IDLE, SWEEP / 2);
       end
     join
     ctrl = 16'h0000;
@@ -616,10 +654,16 @@ module wic_chip_tb;
     check_after_case("config");
     check_trailers("config");
     expect_tile_check("config", 1'b0);
-    if (link_resets != 1)
+    report_sweep(0, SWEEP, 1);
+    if (link_resets != 1 + sweep_resets)
       fail("config: no link hold in the case");
   endtask
 
+  // What a link reset left, seen once the link is held
+  realtime held_taken_edge = 0.0;
+  realtime held_valid_fall = 0.0;
+  bit held_partial = 1'b0;
+
   // The write that sets CTRL.LNK_RST ends at end_at when that is given.
   // With held set, lnk_ready has been held low before the reset and is
   // raised before the release.
@@ -635,8 +679,11 @@ module wic_chip_tb;
       u_spi.write(REG_CTRL, ctrl);
     #(12 * sys_period + 3 * LNK_PERIOD);
     u_link.quiet = 1'b1;
+    held_taken_edge = u_link.taken_edge;
+    held_valid_fall = valid_fall;
     #(real'($urandom_range(3000, 500)));
     partial = u_link.drop_partial();
+    held_partial = partial;
     if (where != CUT_NONE && where != CUT_ANY && !partial)
       fail($sformatf("%s: the link reset did not cut a tile", test));
     else if (where == CUT_TRAILER && !u_link.cut_trailer)
@@ -671,6 +718,374 @@ module wic_chip_tb;
     end
   endtask
 
+  // Link resets against the phase of lnk_clk
+  // A sweep ends each write that sets CTRL.LNK_RST WRITE_LEAD before a rising
+  // edge of sys_clk, picked for its place in the lnk_clk cycle, so the delay
+  // from the write's end to the CTRL register is the same whole number of
+  // sys_clk cycles every time. The link must reset at the second lnk_clk edge
+  // after the register changes, and lnk_valid falls at the third, after the
+  // nibble launched at the second. The sweep's first resets, in payloads sent
+  // with lnk_ready high, bound that delay from the edge at which lnk_valid
+  // falls; exactly one whole number of cycles must fit them all, and every
+  // later reset that cuts a tile in flight must then drop lnk_valid at the
+  // predicted edge.
+  // WRITE_LEAD is an odd number of picoseconds because every edge of sys_clk
+  // and lnk_clk falls on an even one, so no SPI edge meets a clock edge.
+  localparam realtime WRITE_LEAD = 3.001;
+  localparam int SWEEP = 8;
+
+  // The register can change no earlier than the write's last rising edge of
+  // spi_sclk, this long before its end
+  localparam realtime LAST_SCLK = 100.0;
+
+  realtime latency_low = -1.0e9;
+  realtime latency_high = 1.0e9;
+  realtime latency = 0.0;
+  bit latency_fixed = 1'b0;
+  int sweep_resets = 0;
+  int sweep_done [4] = '{0, 0, 0, 0};
+  int edges_seen = 0;
+
+  function automatic bit same_time(input realtime a, input realtime b);
+    return a - b < 0.01 && b - a < 0.01;
+  endfunction
+
+  function automatic realtime lnk_phase(input realtime t);
+    realtime since = t - u_link.last_rise;
+    return since - LNK_PERIOD * $floor(since / LNK_PERIOD);
+  endfunction
+
+  // First rising edge of lnk_clk after t, with lnk_clk running
+  function automatic realtime lnk_edge_after(input realtime t);
+    return u_link.last_rise + LNK_PERIOD * ($floor((t - u_link.last_rise) / LNK_PERIOD) + 1.0);
+  endfunction
+
+  function automatic realtime phase_miss(input realtime t, input realtime phase);
+    realtime miss = lnk_phase(t) - phase;
+    if (miss < 0.0)
+      miss = -miss;
+    return (miss > LNK_PERIOD / 2) ? LNK_PERIOD - miss : miss;
+  endfunction
+
+  // End of a write that leads a sys_clk edge near phase in the lnk_clk cycle
+  function automatic realtime aligned_end(input realtime earliest, input realtime phase);
+    realtime first = sys_rise + sys_period * $ceil((earliest + WRITE_LEAD - sys_rise) / sys_period);
+    realtime best = first;
+    for (int k = 1; k < 40; k++)
+      if (phase_miss(first + k * sys_period, phase) < phase_miss(best, phase))
+        best = first + k * sys_period;
+    return best - WRITE_LEAD;
+  endfunction
+
+  // One reset of a sweep, where and held as for link_reset. Before the delay
+  // is fixed it must cut a payload with lnk_valid falling at an edge.
+  task automatic aligned_reset(input int where, input realtime phase, input bit held, input realtime end_at);
+    realtime write_end = (end_at > 0.0) ? end_at : aligned_end($realtime + SPI_WRITE_NS + 2 * SPI_GAP_NS, phase);
+    realtime predicted;
+    realtime seen = -1.0;
+    link_reset(where, write_end, held);
+    sweep_resets++;
+    if (!latency_fixed) begin
+      if (!held_partial || held_valid_fall < write_end - LAST_SCLK || !same_time(held_valid_fall, held_taken_edge)) begin
+        fail($sformatf("%s: reset at lnk_clk phase %0.2f ns did not cut a tile with lnk_valid falling at an edge (fall %0.3f ns, last sample %0.3f ns)",
+                       test, lnk_phase(write_end + WRITE_LEAD), held_valid_fall, held_taken_edge));
+        return;
+      end
+      if (held_taken_edge - 3 * LNK_PERIOD - write_end > latency_low)
+        latency_low = held_taken_edge - 3 * LNK_PERIOD - write_end;
+      if (held_taken_edge - 2 * LNK_PERIOD - write_end < latency_high)
+        latency_high = held_taken_edge - 2 * LNK_PERIOD - write_end;
+      return;
+    end
+
+    predicted = lnk_edge_after(lnk_edge_after(lnk_edge_after(write_end + latency)));
+    if (held_partial && !held && held_taken_edge > write_end - LAST_SCLK) begin
+      seen = held_taken_edge;
+      if (!same_time(held_valid_fall, held_taken_edge))
+        fail($sformatf("%s: lnk_valid fell at %0.3f ns, the last nibble was taken at the edge at %0.3f ns",
+                       test, held_valid_fall, held_taken_edge));
+    end
+    if (seen > 0.0) begin
+      edges_seen++;
+      if (!same_time(seen, predicted))
+        fail($sformatf("%s: link reset at the lnk_clk edge at %0.3f ns, expected at %0.3f ns (write ended at %0.3f ns)",
+                       test, seen, predicted, write_end));
+    end
+  endtask
+
+  // Resets each sweep must have made: every payload one and every one
+  // asked for in trailers or with lnk_ready low, and some on an idle link,
+  // since the case leaves few idle gaps clear of its own SPI writes
+  task automatic report_sweep(input int trailers, input int held, input int idle);
+    $display("%s: %0d resets at set places in the lnk_clk cycle (%0d in payloads, %0d in trailers, %0d with lnk_ready low, %0d on an idle link), %0d of them at an edge seen at the pins",
+             test, sweep_resets, sweep_done[SWEEP_PAYLOAD], sweep_done[SWEEP_TRAILER], sweep_done[SWEEP_HELD],
+             sweep_done[SWEEP_IDLE], edges_seen);
+    if (sweep_done[SWEEP_PAYLOAD] != SWEEP || sweep_done[SWEEP_TRAILER] != trailers
+        || sweep_done[SWEEP_HELD] != held || sweep_done[SWEEP_IDLE] < idle)
+      fail($sformatf("%s: the sweep is short of resets; the case is too short", test));
+    if (!latency_fixed)
+      fail($sformatf("%s: the delay of CTRL.LNK_RST was never fixed", test));
+  endtask
+
+  // The delay from a write's end to the CTRL register: exactly one whole
+  // number of sys_clk cycles must fit the resets so far. The register may
+  // change before spi_cs_n rises, but not before LAST_SCLK, nor more than 12
+  // cycles after the end.
+  task automatic fix_latency();
+    int fits = 0;
+    int cycles = 0;
+    for (int m = -8; m <= 12; m++)
+      if (m * sys_period + WRITE_LEAD > latency_low && m * sys_period + WRITE_LEAD < latency_high) begin
+        fits++;
+        cycles = m;
+      end
+    $display("%s: %0d resets put CTRL.LNK_RST on sys_clk %0.3f to %0.3f ns after the write, %0d whole cycles fit",
+             test, sweep_resets, latency_low, latency_high, fits);
+    if (fits != 1) begin
+      fail($sformatf("%s: no single sys_clk delay of CTRL.LNK_RST fits the link's reset edges", test));
+    end else begin
+      latency = cycles * sys_period + WRITE_LEAD;
+      latency_fixed = 1'b1;
+      $display("%s: CTRL.LNK_RST changes at sys_clk edge %0d from the one that the write leads, %0.3f ns from its end",
+               test, cycles, latency);
+    end
+  endtask
+
+  // A trailer sent with lnk_ready high, found at word 2: its first nibble is
+  // launched 8 x (tile_words - 3) edges after the sample that took header
+  // word 1's last nibble. The register must change between that launch and
+  // five edges later, at the sys_clk edge nearest phase, so that 3 to 7
+  // nibbles of the trailer are taken.
+  task automatic trailer_reset(input realtime phase);
+    realtime first = u_link.taken_edge + 8 * LNK_PERIOD * (u_link.tile_words - 3);
+    realtime change = sys_rise + sys_period * $ceil((first + 1.0 - sys_rise) / sys_period);
+    realtime best = change;
+    int taken;
+    for (; change < first + 5 * LNK_PERIOD; change += sys_period)
+      if (phase_miss(change, phase) < phase_miss(best, phase))
+        best = change;
+    taken = int'((lnk_edge_after(lnk_edge_after(lnk_edge_after(best))) - first) / LNK_PERIOD);
+    aligned_reset(CUT_TRAILER, 0.0, 1'b0, best - latency);
+    if (u_link.cut_nibble != taken)
+      fail($sformatf("%s: the reset cut the trailer after nibble %0d, expected after %0d", test,
+                     u_link.cut_nibble, taken));
+  endtask
+
+  // Sweeps: payloads to fix the delay, then trailers, lnk_ready held low,
+  // or an idle link
+  localparam int SWEEP_PAYLOAD = 0;
+  localparam int SWEEP_TRAILER = 1;
+  localparam int SWEEP_HELD = 2;
+  localparam int SWEEP_IDLE = 3;
+
+  task automatic sweep(input int kind, input int count);
+    int after = u_link.tiles;
+    for (int n = 0; n < count && playing; n++) begin
+      realtime phase = (n + 0.5) * LNK_PERIOD / count;
+      case (kind)
+        SWEEP_TRAILER:
+          while (playing && !(u_link.word_in_tile == 2 && u_link.nibble_in_word == 0 && u_link.trailer
+                              && u_link.tile_words >= 24 && stop_free(after)))
+            #(LNK_PERIOD / 4);
+        SWEEP_IDLE:
+          while (playing && (u_link.mid_tile() || $realtime - u_link.last_nibble < 400.0 || !link_free_for(after)))
+            #(LNK_PERIOD);
+        default:
+          while (playing && !(u_link.word_in_tile == 2 && u_link.tile_words >= 32 && link_free_for(after)))
+            #(LNK_PERIOD);
+      endcase
+      after = u_link.tiles + 2;
+      if (!playing)
+        break;
+      case (kind)
+        SWEEP_TRAILER: trailer_reset(phase);
+        SWEEP_IDLE: aligned_reset(CUT_NONE, phase, 1'b0, 0.0);
+        SWEEP_HELD: begin
+          u_link.ready_mode = 2;
+          #(4 * LNK_PERIOD);
+          aligned_reset(CUT_PAYLOAD, phase, 1'b1, 0.0);
+        end
+        default: aligned_reset(CUT_PAYLOAD, phase, 1'b0, 0.0);
+      endcase
+      sweep_done[kind]++;
+    end
+    if (kind == SWEEP_PAYLOAD && !latency_fixed)
+      fix_latency();
+  endtask
+
+  // lnk_clk stopped across a link reset
+  // The formatter stops lnk_clk high after the edge E0 that launches a chosen
+  // nibble, or on an idle link, or with lnk_ready held low, and restarts it
+  // more than 12 sys_clk cycles after the last CTRL write. A pulse of
+  // CTRL.LNK_RST made while it is stopped must be ignored, and the tile goes
+  // on where it stopped. A bit still set at the restart must reset the link
+  // at the restart's second edge E2: the formatter takes the nibbles
+  // launched at E0, E1 and E2 and no more, and the tile comes again from
+  // word 0 unless its last nibble was among them.
+  localparam int AT_PAYLOAD = 0;
+  localparam int AT_TRAILER = 1;
+  localparam int AT_THIRD_LAST = 2;
+  localparam int AT_SECOND_LAST = 3;
+  localparam int AT_LAST = 4;
+  localparam int AT_IDLE = 5;
+  localparam int AT_READY_LOW = 6;
+
+  int stops = 0;
+
+  // A stop, or a reset aimed into a trailer, may wait for the rest of a tile
+  // of up to 65 words, so the case's next SPI write must be further off than
+  // for link_reset
+  function automatic bit stop_free(input int after);
+    return u_link.tiles >= after && $realtime + 25000.0 < next_action_start();
+  endfunction
+
+  // Tiles still to come, from the camera or from the output memory
+  function automatic bit traffic();
+    return playing || !u_link.done();
+  endfunction
+
+  // The idle link is found before the first tile, and lnk_ready low early
+  localparam int STOP_PLACES [7] = '{AT_IDLE, AT_READY_LOW, AT_PAYLOAD, AT_TRAILER, AT_THIRD_LAST,
+                                     AT_SECOND_LAST, AT_LAST};
+
+  task automatic stopped_reset(input bit hold, input int place, inout int after);
+    string what;
+    int mode;
+    int first_rise;
+    int nibbles_before;
+    int taken;
+    int least;
+    int most;
+    bit valid_at_stop;
+    logic [3:0] d_at_stop;
+    bit partial;
+
+    case (place)
+      AT_PAYLOAD: what = "a payload nibble";
+      AT_TRAILER: what = "trailer nibble 3";
+      AT_THIRD_LAST: what = "the third last nibble";
+      AT_SECOND_LAST: what = "the second last nibble";
+      AT_LAST: what = "the last nibble";
+      AT_IDLE: what = "an idle link";
+      default: what = "lnk_ready low";
+    endcase
+    what = {test, ": ", hold ? "bit held across the restart" : "pulse while stopped", ", ", what};
+
+    // Stop, with lnk_ready high from the tile's word 2
+    mode = u_link.ready_mode;
+    if (place == AT_IDLE) begin
+      while (traffic() && (u_link.mid_tile() || $realtime - u_link.last_nibble < 400.0 || !stop_free(after)))
+        #(LNK_PERIOD);
+      if (!traffic())
+        return;
+      u_link.ready_mode = 0;
+      u_link.stop = 1'b1;
+    end else begin
+      while (traffic() && !(u_link.word_in_tile == 2 && u_link.nibble_in_word == 0 && u_link.tile_words >= 8
+                            && (u_link.trailer || place != AT_TRAILER) && stop_free(after)))
+        #(LNK_PERIOD / 4);
+      if (!traffic())
+        return;
+      u_link.ready_mode = 0;
+      case (place)
+        AT_TRAILER: u_link.stop_left = 5;
+        AT_THIRD_LAST: u_link.stop_left = 3;
+        AT_SECOND_LAST: u_link.stop_left = 2;
+        AT_LAST: u_link.stop_left = 1;
+        AT_READY_LOW: begin
+          #(20 * LNK_PERIOD);
+          u_link.ready_mode = 2;
+          u_link.after_fall = 0;
+          #(6 * LNK_PERIOD);
+          u_link.stop = 1'b1;
+        end
+        default: u_link.stop_left = 8 * (u_link.tile_words - 2) - 13;
+      endcase
+    end
+    wait (u_link.stopped);
+    after = u_link.tiles + (hold ? 2 : 1);
+    first_rise = u_link.rises + 1;
+    valid_at_stop = lnk_valid;
+    d_at_stop = lnk_d;
+    nibbles_before = u_link.nibbles;
+
+    // CTRL writes with lnk_clk stopped
+    ctrl = ctrl | CTRL_LNK_RST;
+    u_spi.write(REG_CTRL, ctrl);
+    if (!hold) begin
+      ctrl = ctrl & ~CTRL_LNK_RST;
+      u_spi.write(REG_CTRL, ctrl);
+    end
+    #(12 * sys_period + 100.0);
+    if (lnk_valid !== valid_at_stop || lnk_d !== d_at_stop)
+      fail($sformatf("%s: lnk_valid %b lnk_d %h changed to %b %h while lnk_clk was stopped", what,
+                     valid_at_stop, d_at_stop, lnk_valid, lnk_d));
+
+    // Restart. A pulse must leave the two nibbles due at E1 and E2 of a tile
+    // in flight. A held bit resets the link at E2, whose nibble is still
+    // offered, and lnk_valid must fall at E3.
+    u_link.stop = 1'b0;
+    wait (u_link.rises == first_rise + (hold ? 2 : 1));
+    if (hold)
+      u_link.quiet = 1'b1;
+    #(1.0);
+    taken = u_link.nibbles - nibbles_before;
+    most = hold ? 3 : 2;
+    least = most;
+    if (place == AT_SECOND_LAST && hold)
+      least = 2;
+    else if (place == AT_LAST)
+      least = 1;
+    else if (place == AT_IDLE)
+      least = 0;
+    else if (place == AT_READY_LOW) begin
+      least = 0;
+      most = 0;
+    end
+    $display("%s: lnk_valid %b at the stop, %0d nibbles taken after the restart", what, valid_at_stop, taken);
+    if (taken < least || taken > most)
+      fail($sformatf("%s: %0d nibbles taken after the restart, expected %0d to %0d", what, taken, least, most));
+    stops++;
+    if (!hold) begin
+      u_link.ready_mode = mode;
+      return;
+    end
+
+    // Held: quiet from E3 until the release
+    if (lnk_valid !== 1'b0)
+      fail($sformatf("%s: lnk_valid still high after the third edge after the restart", what));
+    if (taken == 3 && !same_time(valid_fall, u_link.last_rise))
+      fail($sformatf("%s: lnk_valid fell at %0.3f ns, the third edge after the restart was at %0.3f ns",
+                     what, valid_fall, u_link.last_rise));
+    #(real'($urandom_range(1500, 500)));
+    partial = u_link.drop_partial();
+    if (partial != (place == AT_PAYLOAD || place == AT_TRAILER || place == AT_READY_LOW
+                    || (place == AT_SECOND_LAST && taken == 3) || (place == AT_LAST && taken > 1)
+                    || (place == AT_IDLE && taken > 0)))
+      fail($sformatf("%s: the reset %s a tile", what, partial ? "cut" : "did not cut"));
+    if (place == AT_TRAILER && !(u_link.cut_trailer && u_link.cut_nibble == 6))
+      fail($sformatf("%s: the tile was cut at word %0d nibble %0d, expected after trailer nibble 5", what,
+                     u_link.cut_word, u_link.cut_nibble));
+    u_link.ready_mode = 0;
+    ctrl = ctrl & ~CTRL_LNK_RST;
+    u_spi.write(REG_CTRL, ctrl);
+    u_link.quiet = 1'b0;
+    nibbles_before = u_link.nibbles;
+    if (partial) begin
+      #(12 * sys_period + 11.5 * LNK_PERIOD);
+      if (u_link.nibbles == nibbles_before)
+        fail($sformatf("%s: no nibble within %0.1f ns of the release", what, 12 * sys_period + 11.5 * LNK_PERIOD));
+    end
+    u_link.ready_mode = mode;
+  endtask
+
+  task automatic stops_thread(input bit hold);
+    int after = 0;
+    foreach (STOP_PLACES[i])
+      if (hold || STOP_PLACES[i] != AT_THIRD_LAST)
+        stopped_reset(hold, STOP_PLACES[i], after);
+  endtask
+
   // Resets in the payload of four long tiles, in the trailer of two tiles
   // stopped there by lnk_ready, in the trailer of tiles sent with lnk_ready
   // high, by writes timed from the tile's length, at the trailer's last
@@ -748,6 +1163,9 @@ module wic_chip_tb;
       #(LNK_PERIOD);
     if (playing)
       link_reset(CUT_NONE, 0.0, 1'b0);
+
+    sweep(SWEEP_PAYLOAD, SWEEP);
+    sweep(SWEEP_TRAILER, SWEEP);
   endtask
 
   task automatic run_lnkreset();
@@ -777,19 +1195,25 @@ module wic_chip_tb;
     if (link_resets_trailer < 3)
       fail($sformatf("lnkreset: only %0d resets in a trailer, %0d of them with lnk_ready high",
                      link_resets_trailer, link_resets_trailer - 2));
+    report_sweep(SWEEP, 0, 0);
   endtask
 
   task automatic run_ready();
     load_case("crc_mixed");
     configure_first();
     u_link.ready_mode = 3;
-    play_case(1'b1);
+    fork
+      play_case(1'b1);
+      stops_thread(1'b0);
+    join
     wait_stream("ready");
     u_link.ready_mode = 0;
     $display("ready: lnk_ready fell %0d times, %0d of them in a trailer, at most %0d nibbles came after a fall",
              u_link.ready_falls, u_link.trailer_falls, u_link.most_after_fall);
     check_after_case("ready");
     check_trailers("ready");
+    if (stops != AT_READY_LOW)
+      fail($sformatf("ready: lnk_clk stopped across %0d pulses of %0d; the case is too short", stops, AT_READY_LOW));
     if (u_link.trailer_falls < case_tiles / 2)
       fail($sformatf("ready: lnk_ready fell in only %0d trailers of %0d tiles", u_link.trailer_falls, case_tiles));
   endtask
@@ -840,10 +1264,37 @@ module wic_chip_tb;
     check_trailers("sysreset");
   endtask
 
+  // The pulse starts in test mode, where every reset synchroniser is
+  // bypassed, so the link's output flops clear at once, mid-tile as they
+  // are. sys_rst_n is then released for eight sys_clk cycles, still in test
+  // mode: no tile is published after the reset, so the link, now clocked by
+  // sys_clk, must not raise lnk_valid, as it would with a sender left in
+  // mid-tile. The formatter is disarmed meanwhile, because lnk_fclk follows
+  // sys_clk.
   task automatic pulse_reset();
+    bit sent = 1'b0;
     #(0.31 * LNK_PERIOD);
+    u_link.armed = 1'b0;
+    test_mode = 1'b1;
     sys_rst_n = 1'b0;
     in_reset = 1'b1;
+    #(1.0);
+    if (lnk_valid !== 1'b0 || lnk_d !== 4'h0)
+      fail($sformatf("sysreset: lnk_valid %b lnk_d %h with sys_rst_n low in test mode", lnk_valid, lnk_d));
+    #(2 * sys_period);
+    sys_rst_n = 1'b1;
+    for (int i = 0; i < 8; i++) begin
+      @(negedge sys_clk);
+      if (lnk_valid !== 1'b0)
+        sent = 1'b1;
+    end
+    if (sent)
+      fail("sysreset: lnk_valid rose in test mode after a reset, with no tile published");
+    sys_rst_n = 1'b0;
+    #(2 * sys_period);
+    test_mode = 1'b0;
+    #(1.0);
+    u_link.armed = 1'b1;
     #(3 * LNK_PERIOD);
     u_link.quiet = 1'b1;
     check_pins_idle("during sys_rst_n");
@@ -859,7 +1310,10 @@ module wic_chip_tb;
   // Pixel reset case: frames done only for the frames not cut
   task automatic run_pixreset();
     int cut = 0;
-    run_plain("pixreset", "crc_pixreset");
+    run_plain("pixreset", "crc_pixreset", 1'b1);
+    if (stops != AT_READY_LOW + 1)
+      fail($sformatf("pixreset: lnk_clk stopped across %0d held link resets of %0d; the case is too short",
+                     stops, AT_READY_LOW + 1));
     expect_tile_check("pixreset: after the pixel resets", 1'b1);
     for (int f = 0; f < frame_count; f++)
       if (frame_cut[f] >= 0)
diff --git a/tb/wic_formatter.sv b/tb/wic_formatter.sv
index 3ea81e3..99c9bee 100644
--- a/tb/wic_formatter.sv
+++ b/tb/wic_formatter.sv
@@ -74,6 +74,11 @@ module wic_formatter (
   bit cut_trailer = 1'b0;
   realtime last_nibble = 0.0;
 
+  // The lnk_clk edge at whose sample the last nibble was taken, by number
+  // and time
+  int taken_rise = 0;
+  realtime taken_edge = 0.0;
+
   // Trailers checked, and the tiles whose check failed
   int trailers = 0;
   int check_failures = 0;
@@ -83,12 +88,36 @@ module wic_formatter (
   logic [31:0] header_log0 [0:MAX_TILES-1];
   logic [31:0] header_log1 [0:MAX_TILES-1];
 
+  // lnk_clk can be held high after a rising edge. It resumes on the grid of
+  // its free-running edges, so its phase against sys_clk never changes and
+  // no edge of the two clocks ever falls in the same time step.
+  bit stop = 1'b0;
+  bit stopped = 1'b0;
+  int rises = 0;
+  realtime last_rise = 0.0;
+
   initial begin
     lnk_clk = 1'b0;
     #(3.3);
-    forever #(HALF) lnk_clk = ~lnk_clk;
+    forever begin
+      #(HALF);
+      lnk_clk = 1'b1;
+      rises++;
+      last_rise = $realtime;
+      #(HALF);
+      while (stop) begin
+        stopped = 1'b1;
+        #(2 * HALF);
+      end
+      stopped = 1'b0;
+      lnk_clk = 1'b0;
+    end
   end
 
+  // Stops lnk_clk after the edge that launches the nibble that leaves
+  // stop_left nibbles of the tile to send, itself included
+  int stop_left = 0;
+
   // lnk_ready changes 1 ns after the rising edge; the value it had at each
   // edge is kept for the two-nibble rule
   initial begin
@@ -227,6 +256,8 @@ module wic_formatter (
       fail($sformatf("lnk_d is %b with lnk_valid high", lnk_d));
     nibbles++;
     last_nibble = fall;
+    taken_rise = rises + 1;
+    taken_edge = $realtime + SAMPLE_EARLY;
     if (!lnk_ready) begin
       after_fall++;
       if (after_fall > most_after_fall)
@@ -238,6 +269,10 @@ module wic_formatter (
     if (!in_trailer())
       crc = crc_nibble(crc, nibble);
     nibble_in_tile++;
+    if (stop_left > 0 && word_in_tile >= 2 && tile_words * 8 - nibble_in_tile == stop_left) begin
+      stop = 1'b1;
+      stop_left = 0;
+    end
     word = {word[27:0], nibble};
     pin_word = {pin_word[27:0], lnk_d};
     nibble_in_word++;
@@ -305,7 +340,7 @@ module wic_formatter (
     end
   endtask
 
-  // Held reset: lnk_valid is checked on lnk_clk, which never stops
+  // Held reset: lnk_valid is checked on lnk_clk while it runs
   always @(negedge lnk_clk)
     if (armed && quiet && lnk_valid !== 1'b0)
       fail($sformatf("lnk_valid is %b while the link is held in reset", lnk_valid));
diff --git a/tb/README.rst b/tb/README.rst
index 1463adf..e5c8d48 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,8 +6,9 @@ and one for the coder lane (``wic_lane_tb``). Both are written from the
 specification and the interface document, take their stimulus and expected
 results from the cases that the reference model writes into tests/cases/, and
 touch the design only at its ports, so the same runs pass on the RTL and on a
-gate netlist. This is the chip bench of release 1.1, with the tile check
-(specification, section 13). It reads the cases of the tests/cases/ folder
+gate netlist. This is the chip bench of release 1.2, which keeps release
+1.1's tile check (specification, section 13) and asserts the link reset on
+lnk_clk edges. It reads the cases of the tests/cases/ folder
 beside its own tb/ folder, so in the patched copy of the sources it reads
 the cases that the patched model wrote there. A run is selected by ``+test=NAME``. It prints ``BENCH PASS`` as
 its last line when every check held, and a ``BENCH FAIL`` line with the time,
@@ -40,7 +41,9 @@ Formatter (wic_formatter.sv) lnk_clk at 20.0 ns. It takes lnk_d and lnk_valid
                              each trailer against a CRC of its own and
                              compares every word with the expected stream.
                              lnk_ready changes 1 ns after a rising edge of
-                             lnk_clk.
+                             lnk_clk. lnk_clk can be held high after a
+                             rising edge and resumes on the grid of its
+                             free-running edges.
 SPI host (wic_spi_host.sv)   Mode 0 at 100 ns: spi_mosi changes on the falling
                              edge, spi_miso is read at the rising edge, and
                              spi_cs_n is high for one period between
@@ -87,7 +90,62 @@ given a flipped bit, if any.
 
 Every run also checks, throughout, that a nibble comes only when lnk_ready was
 high at the rising edge before it (so at most two nibbles after lnk_ready
-falls), that lnk_fclk equals lnk_clk, and that no output is unknown.
+falls), that lnk_fclk equals lnk_clk, and that no output is unknown. While
+sys_rst_n is high, lnk_d and lnk_valid may change only in the 12 ns after a
+rising edge of lnk_clk (interface document, Stream link), so a link reset
+that clears them between edges fails any run. In a zero-delay simulation
+they change in the time step of the edge, and the bench takes that edge from
+the formatter's own lnk_clk.
+
+Link reset timing
+~~~~~~~~~~~~~~~~~
+
+In release 1.2 CTRL.LNK_RST is sampled by a two-stage synchroniser on
+lnk_clk, and the link is reset just after the second edge that sees it. The
+output flops take the reset at the next edge, so the nibble launched at the
+second edge is still offered and lnk_valid falls at the third. Two kinds of
+test show this at the pins.
+
+A sweep ends each write that sets the bit 3.001 ns before a rising edge of
+sys_clk, chosen for its place in the lnk_clk cycle, so the write reaches
+the CTRL register a fixed number of sys_clk cycles later every time. Eight
+resets in long payloads sent with lnk_ready high step that place through the
+lnk_clk cycle in 2.5 ns steps. The edge at which lnk_valid falls bounds the
+register's change to one lnk_clk cycle each time, and exactly one whole
+number of sys_clk cycles must fit all eight. The RTL gives 5 cycles before
+the edge that the write leads (the register changes 55.8 ns before spi_cs_n
+rises, after the last rising edge of spi_sclk). From then on the bench
+predicts the edge at which lnk_valid must fall for every later reset that
+cuts a tile in flight, and a reset aimed into a trailer must cut it after
+exactly the predicted number of nibbles. With lnk_ready held low or the link
+idle the pins do not show the edge, since lnk_d keeps its last nibble, and
+only the stream is checked.
+
+The formatter can also stop lnk_clk after the edge E0 that launches a
+chosen nibble, and restart it once 12 sys_clk cycles have passed after the
+last write. A pulse of the bit while lnk_clk is stopped must change nothing:
+the outputs hold, the formatter drops nothing, and it takes the two
+nibbles due at E1 and E2 of a tile in flight. A bit still set at the
+restart must reset the link at the second edge E2 after it. The formatter
+takes the nibbles launched at E0, E1 and E2, lnk_valid falls at E3 and
+nothing more comes until the release. The tile comes again from word 0
+unless its last nibble was one of the three, in which case it counts once
+and does not come again.
+
+============================== ===========================================
+Place of the stop (E0)         Nibbles taken after the restart, bit held
+============================== ===========================================
+Idle link                      0 to 3
+lnk_ready low for 6 edges      0, tile cut and sent again
+Payload nibble                 3, tile cut and sent again
+Trailer nibble 3               3, tile cut after trailer nibble 5
+Third last nibble              3, tile complete, not sent again
+Second last nibble             2 or 3, the third from the next tile
+Last nibble                    1 to 3, the others from the next tile
+============================== ===========================================
+
+Run ready pulses the bit at each place but the third last, and run
+pixreset holds it at every place.
 
 Runs that play a release 1.1 case (``crc_`` cases, described in
 tests/cases/README.rst) have TILE_CHECK set, so every tile carries its
@@ -113,14 +171,17 @@ frames      Case crc_frames: back-to-back frames at the   Review 3 and R2,
             formatter: that tile alone fails its check,
             and the 44 others pass.
 config      Case config with TILE_CHECK at 0: CTRL        Review 4, R1 and
-            written with 0xFFFF (read back 0x0003), then  12
-            0xFFFC, then 0x0003 and 0x0000, TILE_CHECK
+            written with 0xFFFF (read back 0x0003), then  12, specification
+            0xFFFC, then 0x0003 and 0x0000, TILE_CHECK    2 (release 1.2)
             written with 0xFFFE; during the case the link
             is held in mid-tile with CTRL 0xFFFE and
             released with 0xFFFC, as a release 1.0 host
-            does. TILE_CHECK stays 0 and the stream is
-            release 1.0's. WIDTH and BUDGET change by SPI
-            in the blanking between frames.
+            does. Then a sweep with the same writes:
+            eight resets in payloads, eight in payloads
+            with lnk_ready held low and at least one on
+            an idle link. TILE_CHECK stays 0 and the
+            stream is release 1.0's. WIDTH and BUDGET
+            change by SPI in the blanking between frames.
 directed    Case crc_switch: the hand-made tiles of case  Review 1 and 2,
             directed, TILE_CHECK written in the middle of specification 6
             line 8 of each frame, so the trailer starts   and 13
@@ -133,10 +194,14 @@ directed    Case crc_switch: the hand-made tiles of case  Review 1 and 2,
             header must carry its own strip's flag.
 pixreset    Case crc_pixreset: CTRL.PIX_RST set in        Review 5, R5 and
             mid-line, cleared exactly 4 pix_clk cycles    12, specification 2
-            before the next frame, whose start must be
-            seen, by writes of the reset bit alone with
+            before the next frame, whose start must be    (release 1.2 for
+            seen, by writes of the reset bit alone with   the link)
             TILE_CHECK at 1. The trailer stays on;
-            FRAMES counts only frames not cut.
+            FRAMES counts only frames not cut. Between
+            the pixel resets, CTRL.LNK_RST is set with
+            lnk_clk stopped and held across its restart,
+            at each of the seven places of the table
+            above.
 lnkreset    Case crc_lnkreset with CTRL.LNK_RST set four  Review 5, 12 and
             times in a tile's payload, twice in a trailer R7, specification
             stopped there by lnk_ready, in the trailer of 2, 8 and 13
@@ -152,17 +217,28 @@ lnkreset    Case crc_lnkreset with CTRL.LNK_RST set four  Review 5, 12 and
             nibble was taken must not come again. The
             first nibble must come within 12 sys_clk and
             11 lnk_clk cycles of the releasing write.
-sysreset    Case directed with TILE_CHECK set and no SPI  Review 5 and 6
-            access but that write, sys_rst_n pulsed in a
-            tile, ID read as the first access after the
+            Then a sweep: eight resets in payloads and
+            eight aimed into trailers, each at a set
+            place in the lnk_clk cycle.
+sysreset    Case directed with TILE_CHECK set and no SPI  Review 5 and 6,
+            access but that write, sys_rst_n pulsed in a  specification 2
+            tile, ID read as the first access after the   (test mode)
             reset, reset values checked, TILE_CHECK
             included, then the case again from its start
             with frame numbers from 0 and no trailer.
+            test_mode rises with the pulse's fall, which
+            bypasses the synchronisers: lnk_valid and
+            lnk_d must be 0 at once, and lnk_valid must
+            stay low for eight sys_clk cycles of
+            sys_rst_n high in test mode.
 ready       Case crc_mixed with lnk_ready random and low  Review 10,
-            for up to 900 cycles at a time, and also      specification 13
-            dropped from a random nibble of each tile's
-            trailer for 100 to 900 cycles; it must fall
-            in at least half the trailers.
+            for up to 900 cycles at a time, and also      specification 13,
+            dropped from a random nibble of each tile's   specification 2
+            trailer for 100 to 900 cycles; it must fall   (release 1.2)
+            in at least half the trailers. CTRL.LNK_RST
+            is also pulsed with lnk_clk stopped at six
+            of the places of the table above, and must
+            be ignored.
 errors      With TILE_CHECK at 1: a short and a long      Specification 4,
             line (STATUS.LINE_LEN, sys_error, spi_irq     review R3
             with IRQ_EN[1], W1C), an overrun with
@@ -251,6 +327,15 @@ of the sign-off's default draw still pass every run. They cannot change any outp
 interface's rules, for the reasons given. The last one passed every run until
 the stall run was added, and that run now kills it.
 
+Release 1.2's RTL moves the draw, because the soft link reset synchroniser
+is a new module (wic_soft_rst_sync.sv). Its default draw takes neither lane
+mutant below and leaves two chip survivors, ``read_hold`` and
+``u_lnk_rst_sync.stage1``, for the reasons given (sign-off run lr-bench-f,
+29 of 30 mutants caught over all modules and 19 of 20 in control logic). A
+third, the new synchroniser's test-mode reset input stuck at 1, passed every
+run of sign-off run lr-bench-b, since no run raised test_mode. Run sysreset now does,
+and kills it.
+
 =========================================== ===================================
 Mutant                                      Reason
 =========================================== ===================================
@@ -301,6 +386,20 @@ never reset (wic_rst_sync.sv, line 14)      alone (CTRL.LNK_RST has its own)
                                             tile is published, and then as a
                                             first nibble one cycle earlier,
                                             which the 8-cycle limit allows.
+                                            Stopping lnk_clk, which the
+                                            formatter can now do, does not
+                                            change that.
+Chip, ``u_lnk_soft_rst_sync.u_bypass``      Killed by run sysreset. In test
+pin A1 stuck at 1 (wic_soft_rst_sync.sv,    mode this mux gives the link's
+line 28)                                    sender sys_rst_n straight from the
+                                            pin. Stuck at 1, it leaves the
+                                            sender in mid-tile while sys_rst_n
+                                            is low, and it launches a nibble
+                                            once sys_rst_n rises. Run sysreset
+                                            raises test_mode with the fall of
+                                            sys_rst_n and keeps it for eight
+                                            cycles after the rise, in which
+                                            lnk_valid must stay low.
 Chip, lane 2 ``u_coder.u_table_gate``       The gate only saves power. It
 enable stuck at 1 (lane_coder.sv, line      is open in every state but IDLE,
 283)                                        and the coder reaches IDLE only
@@ -400,27 +499,30 @@ trailer touches:
 Run times
 ---------
 
-Times of the runs built by Verilator with ``--binary --timing``, on the RTL
-with the tile check patch, with the simulated time of each run. The chip's
-runs take about 10 s together and the lane's under 2 s. The workload run, with
-the trailer on, gives lane_tile_cycles 2,124 and sustained_tiles 128 as
-release 1.0's did; the lane's basic run gives tile_cycles 2,015 to 2,038.
+Times of the runs built by Verilator with ``--binary --timing``, with the
+simulated time of each run. The chip's runs are timed on release 1.2's RTL
+in sign-off run lr-bench-f and take 6.9 s together. The link reset tests
+fit in the cases' own length, so no run is longer in simulated time than
+with release 1.1's bench. The lane's runs are
+release 1.1's figures and take under 2 s. The workload run, with the trailer
+on, gives lane_tile_cycles 2,124 and sustained_tiles 128 as release 1.0's
+did; the lane's basic run gives tile_cycles 2,015 to 2,038.
 
 ============ ========= ======
 Run          Simulated Wall
 ============ ========= ======
-workload     2.2 ms    1.8 s
-frames       0.64 ms   0.5 s
-config       1.4 ms    1.2 s
-directed     0.44 ms   0.4 s
+workload     2.16 ms   1.4 s
+frames       0.64 ms   0.4 s
+config       1.39 ms   0.9 s
+directed     0.44 ms   0.3 s
 pixreset     0.50 ms   0.4 s
-lnkreset     1.27 ms   1.5 s
-sysreset     0.50 ms   0.5 s
-ready        0.79 ms   0.6 s
-errors       0.80 ms   0.5 s
+lnkreset     1.27 ms   0.8 s
+sysreset     0.50 ms   0.4 s
+ready        0.77 ms   0.6 s
+errors       0.80 ms   0.8 s
 spi          0.53 ms   0.4 s
 fastpix      0.09 ms   0.2 s
-stall        0.51 ms   0.4 s
+stall        0.51 ms   0.5 s
 basic        0.68 ms   0.12 s
 budget       0.68 ms   0.16 s
 bounds       1.8 ms    0.44 s
@@ -437,7 +539,7 @@ Running
 ``make bench-chip`` and ``make bench-lane`` build each bench with the RTL and
 the kit's cell and SRAM models and run every run listed in the design
 description; the command lines are in tools/. This chip bench belongs to
-the patched copy of the sources: ``make eco-source`` writes the copy and its
-cases, and ``signoff run signoff/wic_chip_tile_crc.toml --only design,bench``
+the patched copy of the sources: ``make lr-source`` writes the copy and its
+cases, and ``signoff run signoff/wic_chip_link_reset.toml --only design,bench``
 builds and runs it. A single run takes its name as a plusarg, for example
 ``+test=pixreset``, and runs from the repository's root.
