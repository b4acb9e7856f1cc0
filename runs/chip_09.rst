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
