chip_09: release 1.0
====================

Release 1.0 is commit 0d810b3. From a fresh clone of it with an empty
build folder, ``make signoff`` ran with both sign-offs as release runs
(``LANE_SIGNOFF_ARGS=--release CHIP_SIGNOFF_ARGS=--release``), then
``make handoff RUN=chip_09 HANDOFF_RELEASE=1`` collected the hand-off. The run took 76 minutes, from 21:37 to 22:53 UTC on
2026-12-21, and the hand-off 18 seconds. A release run of the chip leaves
out the kit's extra DRC rules, as the sign-off does above 10,000 cells.

The lane (lane_12)::

    PASS  drc          3 of 3 items passed, 273 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS wic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip::

    PASS  slack        72 of 72 items passed, 150 s
    PASS  routing      6 of 6 items passed, 1438 s
    PASS  lvs          25 of 25 items passed, 1884 s
    PASS  drc          3 of 3 items passed, 3023 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wic_chip: 31 passed; not applicable: frozen, rebuilt, faults

Both reports mark the run as a release run. The figures equal chip_08's:
setup +0.470 ns, hold +0.055 ns, 150,479 um2 of cells, 1,223,640 um of
wire and 47.47 mW.

Every project check passed with chip_08's results::

    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.0%
    SCAN PASS (build/checks/chip/scan_shift.log)
    CAPTURE PASS
    XCHECK PASS (build/checks/xcheck/netlist.log)
    flat-timing PASS
    ir-em: PASS
    signal layers: 9348 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    make signoff: every step ended without error

The hand-off took both release runs, the clean checkout and every mode's
SDC as read by the sign-off, and the board timing sheet's recorded netlists
and SPEF equalled its own::

    Roscoff-WIC hand-off of run chip_09
    Written by scripts/handoff.py (make handoff) at commit 0d810b32d586
      wic_chip: SIGNOFF PASS (release), signoff 1.6d
      wic_lane: SIGNOFF PASS (release), signoff 1.6d
    handoff: 20 files in build/handoff (wic_chip PASS, wic_lane PASS), manifest build/handoff/manifest.txt

========================== ============ ================
File                       bytes        sha256, first 16
========================== ============ ================
chip/wic_chip.gds          94,978,684   342bd403f1df9e69
chip/wic_chip.v            1,195,313    02aaffea07c1b14c
chip/wic_chip_die.lef      8,897        887df70c01613919
lane/wic_lane.gds          10,805,890   3a289762b3028854
board/board_timing.rst     17,948       a708b5a1afa060e9
========================== ============ ================

The GDS files carry their time of writing, so their checksums differ from
chip_08's while the final DEF of each level is the same.

Flat timing of the ports on their bond pads
-------------------------------------------

chip_09's flat timing read the sys_clk pad's input later than the sign-off
at the slow corner, 0.671 ns at the port against 0.246 ns, and put the
shift mode's lnk_fclk 0.84 ns later (setup +0.239 ns against +1.076 ns).
Each signal port is drawn as a 70 um Metal5 square over its bond pad, and a
pad's net has no routed wire, so whatever the extraction puts on that net
comes from the square. In chip_09's flat SPEF every one of the 36 signal pad
nets carries 0.389 pF (nominal, 0.436 pF with the slow corner's scale), all
of it to ground on the one node that joins the port, the pad cell and the
bond pad, with no coupling capacitance::

    *D_NET *4503 0.389212
    *CONN
    *P sys_clk I
    *I *13339:pad B *D sg13g2_IOPadIn
    *I *13726:pad I *D bondpad_70x70
    *CAP
    1 sys_clk 1.4097e-06
    2 *4503:1 0.386487

The sign-off's SPEF has no entry for these nets, so it sees only the pad
cell's pin. The capacitance does not come from the bond pad's own Metal4 and
TopMetal1 plates, because the square still got 0.389 pF with the bond pads
taken out of the database before the extraction. It grows with the square's
area instead, 7.8 fF for a 10 um square and 95.8 fF for a 35 um one, which
is 78 aF/um2. That is about what the kit's extraction rules give a row of
0.2 um Metal5 wires at minimum spacing (16 aF/um each, 80 aF/um2), and 0.2 um
is the only width that the rules hold, so a 70 um shape lies far outside
them. By the area and edge capacitance of the kit's technology LEF a 70 um
Metal5 plate has 0.047 pF, and the bond pad's lowest plate (Metal2) has
0.10 pF. The 0.39 pF is a modelling error, not a load that the board sees.

Commit bd9a899 cuts each signal port on a bond pad to a square of its
layer's minimum width at its centre before the extraction. The pad's net
then carries 3 aF, as good as the sign-off's none, and no other net of the
SPEF changes. The bond pad's own capacitance to the substrate stays out of
both timings. The extraction step now stops on a port of a bond pad that is
not one shape, which we saw fail with a second shape added to sys_clk.

``make flat-timing`` then ran on chip_09's layouts at bd9a899 (two threads,
40 s) and passed in every mode at both corners. It was called with
``-o build/wic_chip/wic_chip_fill.txt`` because the build was copied from
the release's own folder and the content stamps of the chip's stages name
their inputs by absolute path, so make would otherwise redo the chip's
layout. Only the items that pass through a pad changed:

============================================ ============ ============ ===========
Item, slow corner unless named               chip_09 flat bd9a899 flat Sign-off
============================================ ============ ============ ===========
sys_clk port, falling input                  0.671        0.246        0.246
sys_clk pad cell, falling                    1.210        0.825        0.822
lnk_fclk setup, shift                        +0.239       +1.088       +1.076
lnk_fclk from lnk_clk, func, shortest        5.85         5.35         --
Pixel input hold, func                       +0.648       +0.985       --
lnk_ready setup, func                        +7.963       +8.317       --
lnk_d and lnk_valid setup, func              +0.783       +0.780       +0.857
lnk_d and lnk_valid hold, fast               +1.183       +1.188       +1.159
Worst setup, func (strip read)               +0.341       +0.341       +0.470
Worst hold, fast                             +0.045       +0.045       +0.055
============================================ ============ ============ ===========

The sign-off's column is without fill, which the flat timing carries. Hold
margins of outputs launched from a clock pad fall a little, since that clock
now arrives earlier (spi_miso 11.18 to 10.45 ns, lnk_fclk in the shift mode
6.93 to 6.43 ns), and all stay far above zero. ``make board-timing
RUN=chip_09`` then wrote the board timing sheet's tables from this flat
timing. The hand-off of chip_09 still carries the squares' capacitance in
its chip SPEF and the sheet of chip_08's tables. The next ``make handoff``
extracts the same way as this flat timing, and its chip SPEF at both
corners equals the flat timing's byte for byte (checked by running its
extraction step alone). ``make scan-capture`` takes its delays from the same
extraction, and passed again on chip_09's layouts at bd9a899 in 7 minutes
with two threads: 41,741 cells annotated at each corner, no timing check
violated and no sample different from zero delay.

To bound what the model leaves out, the extraction was run once more with
each port cut to a 35.7 um square instead, which gives the pad's net
0.0996 pF, about the bond pad's own capacitance by the technology LEF, and
the func and shift modes were timed on it at both corners. No item failed,
and no margin fell by more than 0.21 ns: lnk_fclk's setup in the shift mode
went from +1.088 to +0.889 ns, spi_miso's setup from +34.82 to +34.62 ns
and the pixel inputs' hold from +0.985 to +0.931 ns, all at the slow corner.

Hold into and out of the SRAMs
------------------------------

The kit's fast SRAM views are characterised at -55 C, and the fast corner
is -40 C. A timing session on this flat timing's netlists and parasitics
(fast corner, every mode) gave the worst hold margins at the SRAMs:

====================================== ============== ============================
Path                                   Hold, ns       Worst endpoint
====================================== ============== ============================
Into a lane's tile SRAM                +0.083         lane 0, A_DIN[34]
Into the output SRAM                   +0.093         B_ADDR[6]
Into a strip SRAM                      +0.477         p1b1, A_DIN[7]
Out of any SRAM                        +1.741         lane 0's tile SRAM to read_q
====================================== ============== ============================

In the views of all three SRAM types, at 36 pairs of clock and data slews
from 10 to 380 ps, every hold constraint is largest in the slow view,
smaller in the typical one and smallest in the fast one, and every entry of
the clock-to-output tables falls the same way. A -40 C view should lie
between the typical and the fast one, so the -55 C view times hold out of
an SRAM pessimistically and hold into it optimistically. Between the typical and the fast view the constraints
fall by at most 0.23 ns for slews of 20 to 100 ps, and 15 C of the 80 C
between them would be about 0.04 ns if temperature alone made the
difference. This estimate is below the 0.083 ns above, but the kit gives no
view to confirm it.
