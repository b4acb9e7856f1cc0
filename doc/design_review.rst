Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below came with a
failing case, and the specification now carries its fix. A second reading
of the plan against the requirements added the cases R1 to R6. The last
columns name the test or run that covers each case and what it gave on the
design as it stands (runs chip_02, chip_03 and chip_07, benches at commit
8b73b08).

The release 1.1 tile check (specification, section 13) was read in the
same way against the requirements, its plan and release 1.0's RTL and
documents, which gave cases 12 to 14. Case R7 came up while the change was
designed. Their status is that of release 1.1's release run chip_13.

The release 1.2 synchronous link reset (specification, section 14) was read
in the same way against the requirements, its plan, release 1.1's RTL and
constraints and its run records, which gave cases 17 to 20. Their status,
and R7's, is that of the development run chip_14 on release 1.2's ECO,
which release 1.2's release run chip_15 repeated with the same results.

A first plan of the power respin was read before anything was locked and
gave cases 15 and 16, which deferred it until release 1.2's breakdown was
measured. The release 2.0 plan (specification, section 11) was then read
against the requirements, the plan, release 1.2's RTL, benches,
constraints, run records and breakdown, the kit's Liberty and the lock,
which gave cases 21 to 24. Their status is that of release 2.0's release
run chip_17 and of chip_16, whose layouts it equals.

The plan of the 100 MHz speed grade, release 3.0 (sys_clk 10.0 ns, pix_clk
up to 25 MHz), was read against the requirements, the plan, release 2.0's
RTL, benches, model, constraints and run records, the kit's SRAM Liberty and
the draft limits, which gave cases 25 to 29. The speed grade's benches,
model and cases come first, on release 2.0's design, and the respin follows
with them. Their status is that of the whole sign-offs chip_18 and chip_19
on release 2.0's design with the new benches, of the benches' trials at
10.0 ns (runs/chip_18.rst, runs/chip_19.rst) and of the measurement of
release 2.0's layouts at 10.0 ns (runs/window_2.0.rst).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The paper's passes never send the first refinement bit of a new
       significant pixel, so a lone 13 and a lone 9 code alike; limits are
       raised to the parent and MaxLIS is not raised on a split.
     - blocks function
     - Specification section 6 writes the passes out: refinement of every
       pixel significant in an earlier plane, limits at the highest entry in
       use, LIS limit read live. The model carries a decoder.
     - model/check_roundtrip.py; lane bench run basic and chip bench run
       directed (lone 13, lone 9, split at the top plane)
     - passes: lane runs basic, bounds; chip run directed
   * - 2
     - In-place lifting leaves LL3 in words 0, 16, 32 and 48, so word 1 is
       not node 1's children; node 0 would be its own child.
     - blocks function
     - Mallat layout through the interleaved map (section 5); node 0 has no
       children and the LIS starts as {1, 2, 3}.
     - model/check_tree.py; bench run directed (one level-2 subband)
     - passes: check_tree, run directed
   * - 3
     - Buffer parity and slot index restarting at each frame make an odd
       strip count overwrite unloaded tiles and send tiles into the wrong
       slot; a padded strip costs a full strip of lane time.
     - blocks function
     - Parity toggles at every closed strip and the tile count runs across
       frames; padding on read; minimum blanking after a frame of height H
       is (16 - H mod 16) mod 16 lines.
     - bench run frames (48, 40, 20 and 16 lines at width 80);
       model/check_blanking.py
     - passes: run frames, check_blanking
   * - 4
     - New configuration reaches the previous frame's tiles, which are
       coded during the next frame.
     - blocks function
     - Strip descriptor latched at opening; tiles, headers and frame done
       use it.
     - bench run config
     - passes: run config
   * - 5
     - A soft reset of one domain breaks its Gray crossings, and lanes
       finishing out of order make the published count jump.
     - blocks function
     - Pixel reset clears both FIFO sides and the writer's line state; link
       reset keeps both tile counts and restarts the tile; published count
       steps by one in tile order.
     - bench runs pixreset, lnkreset, sysreset and ready
     - passes: runs pixreset, lnkreset, sysreset, ready
   * - 6
     - A reset synchroniser on spi_sclk decodes the first command two bits
       late; MISO launched on the falling edge misses its 50 ns budget.
     - blocks function and a target
     - SPI counter and shift register reset asynchronously while spi_cs_n
       is high; MISO launched on the rising edge with a turnaround byte.
     - bench runs spi and sysreset; sign-off timing of spi_miso at both
       corners
     - bench passes; spi_miso timing met in chip_02's sign-off
   * - 7
     - With five lanes one chain holds two lanes and is 24 to 35% longer
       than the mean; with three, one chain holds none.
     - costs a layout re-spin
     - Four scan segments in each lane; chain k is a quarter of the top plus
       segment k of every lane.
     - scripts/check_floorplan (chain balance); scan shift simulation
     - passes: four chains of 1,833 to 1,838 shifts (chip_03)
   * - 8
     - The lane does not fit 800 x 375 um and its pins face the next lane;
       the strip-read wire is 2.5 to 2.9 mm.
     - costs a layout re-spin
     - Lane of about 810 x 420 um, coded-word and status pins on the east
       edge, strip-read budget re-derived (section 10).
     - placed timing of the strip-read path per lane in the run records
     - met: strip read +0.598 ns flat, slow corner (chip_03)
   * - 9
     - The die derived from the flat count leaves no room for the read
       trunk.
     - blocks a target
     - 53% counted as top cells, SRAMs and lane outlines over the core;
       the flat figure is reported too.
     - scripts/utilisation on the placed chip at RTL freeze
     - 53.1% on the 3.43 mm die (chip_02)
   * - 10
     - lnk_ready timed to lnk_fclk arrives after the next capture edge, and
       the formatter is not told about nibbles after it drops ready.
     - blocks a target
     - lnk_ready timed to lnk_clk; at most two nibbles after ready falls,
       stated in the interface document.
     - bench run ready (two-nibble check); sign-off timing of lnk_ready
     - bench passes; lnk_ready timing met in chip_02's sign-off
   * - R1
     - A strip's descriptor is replaced while its tiles are still coded and
       sent, so the header and frame done read the next frame's values.
     - blocks function
     - Budget copied into the lane and header fields and the last-tile flag
       into the packer's slot table at the grant (sections 4 and 7).
     - bench runs config and frames (width 80, back to back)
     - passes: runs config, frames
   * - R2
     - The last-strip flag and valid rows are latched before the fall of
       pix_fval shows them, so frame done depends on how long pix_fval stays
       high.
     - blocks function
     - Both are latched at the closing; a full strip closes only when the
       next row starts or the frame ends (section 4).
     - bench runs frames (32 and 48 lines) and spi (frame done)
     - passes: runs frames, spi
   * - R3
     - The fate of pixels and tiles at a strip overrun is undefined.
     - blocks function
     - The incoming strip is discarded whole, counted in DROPS and in the
       strip number; no buffer that is still read is written; a frame whose
       last strip is discarded raises no frame done.
     - bench run errors (overrun)
     - passes: run errors
   * - R4
     - With an inverted forwarded clock, link setup depends on the duty
       cycle of lnk_clk, which nothing limits.
     - blocks a target
     - lnk_fclk is lnk_clk uninverted; data changes at least 2 ns after its
       edge and is captured a full period later (section 8).
     - sign-off timing of lnk_d and lnk_valid at both corners
     - met: flat timing of chip_03 at both corners
   * - R5
     - A pixel reset in mid-frame leaves the open strip, its buffer and
       frame done undefined.
     - blocks function
     - The open strip is discarded, the buffer reused, and the cut frame
       raises no frame done (section 2).
     - bench run pixreset
     - passes: run pixreset
   * - R6
     - In scan capture (test_mode high, scan_en low) every domain runs on
       sys_clk through its own mux and branch, so the functional crossings
       are paths of one clock. A link branch later than the sys_clk branch
       lets a Gray count's first synchroniser stage take the new value.
       Functional mode takes the clocks as asynchronous and shift mode
       selects the scan path, so neither times these paths.
     - costs test escapes
     - A capture mode in the chip's constraints, sign-off and flat timing at
       40 ns. The layout flow repairs hold in capture mode after the clock
       tree, beside functional mode, with no false path.
     - sign-off and flat timing in capture mode at both corners; make
       scan-capture: the routed chip's four chains loaded, one capture
       pulse, unloaded, in zero delay and with SDF delays at the slow and
       fast corners, each crossing flop's source changed by one of eight
       patterns
     - met: capture hold +0.055 ns in sign-off and +0.045 ns flat with fill
       at the fast corner; capture cycle passes at both corners on 91
       crossing flops (chip_07)
   * - 12
     - The enable shared CTRL with the domain resets. A release 1.0 host
       holds the link with CTRL = 0xFFFE and releases it with 0xFFFC, which
       turns the trailer on, and a 1.0 formatter then takes the trailer for
       the next tile's word 0. A 1.1 host pulsing a reset with 0x0002 and
       0x0000 turns the trailer off.
     - loses data
     - The enable is a register of its own, TILE_CHECK (0x0C, bit 0); CTRL
       keeps only its two reset bits (section 13).
     - chip bench with the tile check patch: CTRL written with all ones and
       then its reset bits alone while TILE_CHECK is 0, stream equal to
       release 1.0's; each reset pulsed through CTRL while TILE_CHECK is 1,
       trailer kept. Release 1.0's chip bench on the patched RTL.
     - met: release 1.0's chip bench passes on the patched RTL, all twelve
       runs; the patched bench's config run (CTRL 0xFFFF, 0xFFFC, 0x0003,
       0x0000 and a 0xFFFE/0xFFFC link hold, stream equal to release 1.0's)
       and pixreset and lnkreset runs (trailer kept) pass (chip_13)
   * - 13
     - A spare flop would have no RTL register for the equivalence pairing,
       would stand outside the four chains and would leave an unclocked
       endpoint.
     - blocks sign-off
     - Spares are combinational only (NAND2, NOR2, inverters, MUX2,
       buffers), inputs tied, outputs open, counted apart from the design's
       cells.
     - sign-off of wic_chip_tile_crc with the spares in; the ECO's record
       counts them
     - met: 108 spare gates (24 NAND2, 24 NOR2, 24 inverters, 12 MUX2, 12
       buffers) and no spare flop; with them in, the sign-off of
       wic_chip_tile_crc passes as a release run (chip_13)
   * - 14
     - A frozen comparison that excepts only the replaced cones fails: the
       new link flops need new leaf buffers on existing clock nets, each
       insertion into a chain reconnects the next scan input or a scan_out
       pad's input, and new cells replace fillers near the link logic.
     - blocks sign-off
     - Under except, each with its reason: the replaced cones, the replaced
       fillers, the clock nets that take new leaf buffers, the scan links
       that the new flops split, and the spares.
     - the frozen check of wic_chip_tile_crc, with its except list shown in
       the ECO's record
     - met: the frozen check passes with the exceptions that the ECO's
       record lists in signoff/wic_chip_tile_crc.frozen.toml; fillers are
       outside the comparison, so the record counts the replaced ones
       (chip_13)
   * - R7
     - A link reset is asserted asynchronously. Arriving within one lnk_clk
       cycle after a tile's last nibble was launched, it clears lnk_valid
       before the formatter takes that nibble, while the sent count has
       stepped: the tile arrives one nibble short and is never sent again.
       Release 1.0 does this at the last payload nibble, and release 1.1
       would do it at the trailer's last nibble.
     - loses data
     - Release 1.1 steps the sent count a cycle later, at the edge where
       the formatter takes the last nibble, from a flag that the link reset
       clears; the reader follows the same flag (specification, section
       13). A race at that one edge stays, as with any reset asserted
       asynchronously; its width has not been measured.
     - the patched chip bench's run lnkreset, with twelve link resets aimed
       at a trailer's last nibble; the bench takes each nibble just before
       the rising edge of lnk_fclk where a formatter takes it
     - met in release 1.1 (chip_13): the run passes, and fails on the patched RTL
       without the fix (tile 36 cut after 7 trailer nibbles and not sent
       again) and on two mutants of the fix; release 1.0 keeps the window;
       the race at the edge is listed in signoff/pending
   * - R7, 1.2
     - Release 1.1 still asserts the link reset asynchronously. Landing on
       the edge where the formatter takes a tile's last nibble, it reaches
       the sent count, lnk_valid and the reader on different sides of that
       edge, and the tile is lost or sent twice.
     - loses data
     - Release 1.2 takes the link reset on lnk_clk edges through the two
       stages of its synchroniser, whose stages only sys_rst_n resets
       (section 14).
     - the delay-annotated sweep of the link reset's arrival on the routed
       netlists of releases 1.1 and 1.2 at both corners (make race-sweep)
     - release 1.1 fails over 20.4 ns of arrivals at the slow corner and
       12.9 ns at the fast one (tile sent twice or a nibble taken wrong on
       one side, an unknown sent count on the other). A first version of
       release 1.2 still failed over 20.1 ns at the slow corner, because
       lnk_valid's clear reached its pin 14 ns after lnk_fclk, so its
       output flops and the step flag now take the reset at their D pins.
       Release 1.2 then finds no failing arrival at either corner
       (chip_14)
   * - 17
     - The host writes CTRL 0x0002 and then 0x0000 while the formatter holds
       lnk_clk stopped. The first stage never samples the bit, the link is
       not reset and resumes in the middle of a tile, and a formatter that
       restarted itself gets a tile's tail without its header.
     - loses data
     - The interface states the host rule: hold CTRL bit 1 until lnk_clk has
       given three rising edges. A pulse while lnk_clk is stopped is
       ignored, and a bit held across the restart resets the link at the
       second edge after it.
     - patched chip bench: lnk_clk stopped across a pulse, and stopped with
       the bit held across the restart
     - met: the patched bench's run ready pulses the bit while lnk_clk is
       stopped at six places of the stream (ignored, the stream is the
       model's), and run pixreset holds it across the restart at seven
       (the nibbles launched at the first three edges are taken, lnk_valid
       falls at the fourth, and the tile restarts unless its last nibble
       was among them). Both pass on release 1.2's RTL and fail on release
       1.1's (chip_14)
   * - 18
     - The zero-delay bench takes each nibble at the falling edge of
       lnk_fclk, while the formatter and R7's race use the rising edge at
       the pins. At the slow corner lnk_d reaches the pin close to that
       falling edge, and the window is of the order of the pad delays.
     - misleads
     - The sweep's formatter samples at the pins on the rising edge of
       lnk_fclk with the interface's setup and hold; steps of about 100 ps,
       then bisection at the window's edges.
     - the sweep at both corners on releases 1.1 and 1.2, with the window's
       width per corner in the record
     - met: the sweep's formatter takes lnk_d and lnk_valid at the pins on
       the rising edge of lnk_fclk, a pin that changes within 8 ns before or
       2 ns after it both ways; on release 1.1 the window is 20.4 ns wide at
       the slow corner against 16.1 ns for a formatter that samples at the
       edge alone (chip_14)
   * - 19
     - The annotated simulation makes X on a timing check's violation. A
       step that puts lnk_clear's edge inside stage 1's setup and hold
       window makes the whole soft reset X, and the run fails although the
       design is correct.
     - blocks the test
     - A step that violates a synchroniser first stage's check is run twice,
       with the stage resolved once to 0 and once to 1. Checks stay on
       everywhere else, and the stream decides.
     - the same sweep, whose record lists the steps resolved both ways
     - met: on release 1.2, 3 steps at the slow corner and 7 at the fast one
       violated a synchroniser first stage and ran both ways, each giving a
       tile sent once or restarted (chip_14)
   * - 20
     - Metal-only was promised before a route was tried. The top's flops
       have no inverted output, the spare inverters stand far from the
       synchroniser, a long new net may break the antenna rule and a new
       path in capture may need hold buffers.
     - blocks sign-off
     - Each candidate connection is routed and timed on release 1.1's
       database first (capture hold at the fast corner, slew, antenna).
       Antennas are cured by layer changes and hold by spare buffers or
       route length, and if none closes the ECO adds cells and says so.
     - make lr-candidates (at 2914d86) on release 1.1's database, and the frozen check of
       wic_chip_link_reset with base_layers kept
     - met in chip_14: four candidates routed with no antenna and no router
       marker. The chosen one reroutes three nets with no cell added,
       removed, moved or resized. In capture, test_mode blocks lnk_clear at
       the gate, so the first stage's only new path there is from sys_rst_n
       (hold +4.49 ns at the fast corner, slew under 0.04 ns). The frozen
       check with base_layers passes.
   * - 15
     - An idle gate in the lane cannot lower the counted power: the sign-off
       counts each lane copy by its own bench's first run, in which the lane
       never waits, while in the chip's workload each lane waits about two
       thirds of the run.
     - misleads
     - The power plan measures a lane both on its own run and where it
       stands in the chip's workload, and the lock fixes which one counts:
       the lane's run ``test=basic``, every copy at its power.
     - the breakdown in release 1.2's record: lane power on its own run and
       its busy cycles in the chip's workload
     - met: 7.122 mW on the lane's run; lanes busy 40.4, 41.8, 34.5 and
       10.1% of the chip's workload (chip_15)
   * - 16
     - The 43.0 mW goal had no breakdown behind it: the output pads take
       about 12 mW into the board's 10 pF, and every SRAM was taken to be
       strobed only when its data is used, so all of the saving would have
       to come from register clock gating.
     - misses a target
     - No power goal was locked until the breakdown by group and unit was
       measured.
     - the breakdown by the sign-off's power groups and by unit
     - met: specification, section 11, Breakdown (chip_15); the goal was
       locked after it
   * - 21
     - The lane's flops were miscounted (about 950, 410 free, against 1,526,
       427 of them free), so its gating headroom looked too large: the free
       banks' duties give about 0.83 mW a lane, and the coder's table gate,
       open for the whole coding phase, about 0.18 mW more, about 4.2 mW
       counted against the 4.76 mW needed.
     - misleads
     - Counts and lever sizes corrected; the table gate split by update
       event; the goal needs about 1.5 mW from the top too.
     - the lane run's power by group before and after, with each bank's
       duty, in the run record
     - met: the lane's run gives 7.122 mW on release 1.2 and 5.039 mW on
       release 2.0 (clock 1.245 to 0.769, registers 3.425 to 2.021), with
       each bank's duty in runs/power_1.2.rst and the gated banks in the
       specification, section 11 (lane_17, runs/chip_16.rst)
   * - 22
     - A gate at the lane's clock root saves little, since an idle lane
       already has its ten gates closed, and it would put a second gate in
       front of the strip capture flops, on the strip read.
     - misleads
     - No root gate. The specification's scaled column of lane power in the
       chip's workload is replaced by each lane's power from a flat power
       analysis of the routed chip on the chip's workload.
     - the flat power analysis, per lane, in the release record
     - met: no gate at a lane's clock root; by our flat analysis the lanes
       draw 2.053, 2.091, 1.731 and 0.646 mW in the chip's workload on
       release 2.0's layouts, against 3.411, 3.443, 3.073 and 1.932 mW on
       release 1.2's (specification, section 11; runs/chip_16.rst)
   * - 23
     - A tree built for slew alone loses the strip read's hold-back: without
       the strip SRAMs' clock 1.8 ns ahead the strip read loses about
       0.5 ns, which takes release 1.2's flat +0.340 ns at lane 2 below
       zero. The north band holds more than half of the top's sys_clk flops.
     - misses a target
     - The latency plan constrains the rebuilt tree (strip SRAM pins about
       1.8 ns ahead, lane pins by the lane's insertion, other sinks within
       the skew bound); the gates' delay counts toward it; the tree's power
       budget is 0.3 mW.
     - the clock arrival table at both corners and the flat strip read per
       lane with fill
     - met: the strip SRAMs' clock pins stand 1.77 ns ahead of the core's
       mean at the slow corner, the flat strip read with fill has +1.596 to
       +1.730 ns per lane, and the tree draws 1.773 mW against 2.754
       (chip_16, runs/chip_16.rst)
   * - 24
     - The lock did not hold the counting, the run lists or one list of open
       items: a configuration could add the lane's power as a fixed figure,
       a run could be dropped from the unlocked design files, and a second
       list of open items beside signoff/pending stops every run.
     - misleads
     - Every lane copy counts at the lane run's power with no fixed figure,
       the run lists stay release 1.2's (12 chip runs, 6 lane runs), and
       tb/pending is the one list of open items.
     - the release run: both sign-offs as release runs, with the lane
       copies' power and the run lists in the record
     - met: in the release run chip_17 both sign-offs ran as release runs
       with release 1.2's 12 chip runs and 6 lane runs, each lane copy
       counted at the lane run's 5.039 mW with no fixed entry, and tb/pending
       as the one list of open items, holding none
   * - 25
     - The lane's strip data budget ignores the strip SRAMs' clock lead. At
       10.0 ns with 0.30 ns uncertainty, 10.6 ns of input delay from the
       lane's own mean clock fails all 48 capture flops by about 1.4 ns, and
       ``sd_pull`` keeps about 1.2 ns for 2 mm and four gates.
     - misses a target
     - The lead L goes into both lane budgets: the strip data's input delay
       is the time from the SRAM clock to the lane pin less L, and
       ``sd_pull``'s output budget is L plus A_MEN's setup plus the top's
       wire. Every constant derived from the period is derived again.
     - the lane's sign-off at 10.0 ns with the strip class apart, and a
       project check that the measured lead at each lane is at least what
       the lane's constraints assume
     - measured on release 2.0: 10.810 ns from the SRAM clock to lane 0's
       pins less its 1.749 ns lead gives 9.061 ns, at which the lane alone
       keeps +0.075 ns; the lane alone reads 0.190 ns better than the flat
       path; the top leaves ``sd_pull`` 7.63 to 7.89 ns
       (runs/window_2.0.rst). Open for the respin.
   * - 26
     - The lead's floor was set too low and its window is narrow: at 10.0 ns
       lane 0 needs a lead of about 1.885 ns, while A_MEN and A_WEN have
       positive setup, so the paths into the SRAMs close only up to about
       2.87 ns on release 2.0's layout.
     - misses a target
     - Both edges are measured on release 2.0's routed chip at 10.0 ns per
       lane and per SRAM pin class before the tree changes, L is set in the
       middle of the window (about 2.4 ns), and the strobe path is shortened
       at its cause if the window is too narrow.
     - the clock arrival table with L at each lane at both corners, and the
       flat strip read and SRAM input classes per lane with fill at 10.0 ns
     - measured on release 2.0: the strip read needs L of at least 1.849 ns
       (lane 0) and A_MEN of p1b0 allows 1.797 ns, so the window is empty by
       0.053 ns; every A_MEN and A_REN path starts at read select's
       ``load_lane`` register, so the strobe must be shortened first
       (runs/window_2.0.rst). Open for the respin.
   * - 27
     - The link cannot keep up with the largest budget at 25 Mpixel/s, and
       the cases' blanking is the 85 MHz rate's. A 65-word tile takes 1,040
       core cycles on the link against 1,024 for its pixels, so a
       1,024-wide strip falls 1,024 cycles behind; the config case's
       blanking would change at 10.0 ns.
     - breaks function
     - The interface's per-line rule: pix_lval low for at least W/64 pixel
       cycles between lines with the tile check on and a budget above 244
       bytes at 25 Mpixel/s. The model takes the core period as a
       parameter, checks both rates for 64 and 65 words, and the cases keep
       to the rules at both rates.
     - make model (check_blanking, check_cases, check_trailer) and make
       cases-check in CI; a full-rate chip run at 248 bytes with the tile
       check on and a W/64 line gap
     - met: the checks pass at 11.764 and 10.0 ns in CI; the cases'
       blanking and line gaps were raised (tests/cases/README.rst); run
       workload plays crc_workload with a 16-cycle line gap and gives 128
       sustained tiles at both rates (chip_19 and its 100 MHz trial)
   * - 28
     - "No slot stall" cannot judge a full-rate run, and the bench cannot
       apply 25 MHz: its camera period was a constant 47.058 ns in twelve
       runs, the bench's limit, so the bench check fails with pix_clk at
       40.0 ns.
     - misleads
     - A full-rate run is judged by OVERRUN, LINE_LEN and FIFO_OVF clear,
       no dropped pixels, the stream equal to the model and every tile
       within 4,096 cycles, with SLOT_STALL allowed. The camera follows the
       core clock (four periods and 2 ps).
     - the sign-off's bench check at both grades, and the chip bench's
       cases at 100 MHz on release 2.0's RTL
     - met: the bench check passes at 11.764 ns in chip_19 and at 10.0 ns
       with pix_clk at 40.0 ns in its trial; the workload reads STATUS 0x0118
       (SLOT_STALL set, OVERRUN, LINE_LEN and FIFO_OVF clear) and DROPS 0 at
       both rates
   * - 29
     - The lane's cycle-exact comparison with release 1.2's lane blocks the
       lane's pipelining: one stage added to the wavelet moves ``st_done``
       and every ``cb_valid`` by a cycle.
     - blocks work
     - The comparison becomes one per tile against release 2.0's lane:
       strip pulls, payload words, plane and byte counts and the 4,096-cycle
       bound.
     - the revised comparison on the first pipelined commit
     - open: release 2.0's RTL is unchanged, so make lane-match still
       compares every cycle with release 1.2's lane and passes
