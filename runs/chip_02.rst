chip_02: the chip on the signed-off lane, first whole sign-off
==============================================================

The chip was built again on the lane's routed views (810.24 x 468.72 um) and
on the 3.43 mm die that the specification derives for 53% utilisation, from
synthesis to GDS with seal ring and metal fill (``make chip-gds``), and
signed off as a whole at commit 8b73b08 (``make chip-signoff``).

On the way, scan stitching stopped with FLW-0943: timing-driven placement
had buffered scan_in[1] with an inverter pair, which the stitching did not
follow. It now follows inverter pairs and removes those left driving
nothing.

Global routing ended with one track of overflow on one gcell edge, and
detailed routing left no marker; the antenna check found no violation. The
clock tree met the strip read at every lane (placement estimate, slow
corner)::

    chip: slow worst setup slack    0.140 ns, worst hold slack    0.186 ns
    chip: strip read to u_core.g_lane\[3\].u_lane slow slack    0.140 ns

The sign-off's verdict::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  crossings    8 of 8 items passed, 31 s
    PASS  placement    3 of 3 items passed, 164 s
    PASS  antenna      1 of 1 items passed, 164 s
    PASS  parasitics   3 of 3 items passed, 181 s
    PASS  electrical   19 of 19 items passed, 191 s
    FAIL  slack        42 of 48 items passed, 191 s
    PASS  corners      12 of 12 items passed, 194 s
    PASS  grid         11 of 11 items passed, 200 s
    PASS  bench        17 of 17 items passed, 204 s
    PASS  clocks       16 of 16 items passed, 210 s
    PASS  constrained  19 of 19 items passed, 210 s
    PASS  exceptions   3 of 3 items passed, 210 s
    PASS  sdc          23 of 23 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 216 s
    FAIL  equiv        5 of 6 items passed, 234 s
    PASS  macros       15 of 15 items passed, 321 s
    PASS  power        6 of 6 items passed, 343 s
    FAIL  routing      5 of 6 items passed, 368 s
    PASS  gatesim      22 of 22 items passed, 430 s
    PASS  ir           2 of 2 items passed, 620 s
    FAIL  rtl          5 of 6 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 2404 s
    PASS  lvs          25 of 25 items passed, 2915 s
    FAIL  drc          3 of 6 items passed, 4528 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL wic_chip (not signed off): 25 passed; failed: equiv, rtl, routing, drc, slack, record; not applicable: frozen, rebuilt, faults

Its figures: setup slack +0.499 ns (func, slow corner), hold -2.477 ns
(shift), 5,565 cells synthesised, 153,610 um2 of cells, 1.20 m of wire,
46.95 mW on the workload at 85 MHz, bench_lane_tile_cycles 2,124 and
bench_sustained_tiles 128. These checks failed:

- slack, in the shift mode only. Every scan input missed hold at its first
  flop (-2.48 ns at the slow corner) and sys_rst_n missed removal at 90 to
  113 reset pins (-1.49 ns), because the shift constraints let the tester
  change inputs at the clock edge while the tree delivers the clock about
  2.5 ns later. The tester's window now opens 5 ns after the edge
  (interface document, Test timing).
- equiv and rtl: the first lane's four scan_in pins differed from the RTL,
  because the stitching put the top's flops between the scan_in pads and
  the lane. The top's flops now follow the last lane's segment instead.
- routing, top_layer: the 36 signal ports are the kit's 70 um bond pads on
  TopMetal2. This stands in signoff/pending with a 'tool:' reason, and
  ``make signal-layers`` holds every routed signal wire to Metal5.
- drc: the density rules M2Fil.h (4 windows), M3Fil.h and M4Fil.h (one
  each), all over the column of lanes at x = 2,400 um. The deck takes the
  lanes as black boxes, and the top's own fill over them, kept clear of the
  lanes' shapes, falls short of 25% in those 800 um windows. The kit's other rules found
  nothing outside the black boxes; 910 Pad.fR markers where a bond pad meets
  its I/O cell were noted and not counted. LVS passed all 25 items.
- record: runs/signoff.csv has no chip figures yet.

The static drop of the chip's grid was 0.30% on VDD and 0.29% on VSS,
against its 2% share.
