chip_08: make signoff from a clean checkout, closing run
========================================================

``make signoff`` ran from an empty build folder in a fresh clone of commit
e22f4ac, with TOOL_THREADS=4 and the chip's sign-off on 8 cores. It laid out
both levels from RTL, signed both off whole and ran every project check.
It took 83 minutes in all, from 20:12 to 21:35 UTC on 2026-12-21: the
lane's layout and its sign-off in about 6 minutes, the chip's synthesis and
layout in about 10 (8.5 of them in the seal ring and fill), the chip's
sign-off in 57, most of it in DRC, and the project checks in 10.

The lane (lane_11) passed whole, its outline goal included::

    PASS  drc          3 of 3 items passed, 278 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS wic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip passed whole, with nothing pending, and its figures lie within 2%
of chip_07's in runs/signoff.csv::

    PASS  slack        72 of 72 items passed, 126 s
    PASS  routing      6 of 6 items passed, 1191 s
    PASS  mutants      2 of 2 items passed, 1611 s
    PASS  lvs          25 of 25 items passed, 1913 s
    PASS  drc          3 of 3 items passed, 3417 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.4698 hold_slack_ns=0.054828 ...
    SIGNOFF PASS wic_chip: 31 passed; not applicable: frozen, rebuilt, faults

Every project check passed::

    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.0%
    utilisation: flat 43.3%
    SCAN PASS (build/checks/chip/scan_shift.log)
    capture: slow: 41741 of 41741 cells annotated, 0 not found, 0 errors, 0 timing check violations
    capture: fast: 41741 of 41741 cells annotated, 0 not found, 0 errors, 0 timing check violations
    CAPTURE PASS
    XCHECK PASS (build/checks/xcheck/netlist.log)
    flat-timing PASS
    VDD: top 3.450 mV at u_core.g_lane[2].u_lane plus lane 0.352 mV = 0.3168 % (at most 3 %) PASS
    VSS: top 3.550 mV at u_core.g_lane[2].u_lane plus lane 0.412 mV = 0.3302 % (at most 3 %) PASS
    signal layers: 9348 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    make signoff: every step ended without error

The chip-level deck still lists, uncounted, the same 13 Metal2 width,
31 Metal2 space and 878 minimum-area markers inside the lanes as chip_06.
They come from the sign-off's cut of the lanes around the top's shapes, and
the kit's back-end deck run on each lane's window of this layout's GDS,
with nothing taken as a black box, finds none (runs/chip_07.rst).

After the run, ``make board-timing RUN=chip_08`` wrote the board timing
sheet's tables from this run's flat timing, and ``make handoff RUN=chip_08``
collected 20 files with both sign-offs at PASS (manifest sha256 of the chip
GDS 60798b1d..., of the chip's final DEF 4abffb64...). It ran at commit
e22f4ac with the two fixes of commit bf9b796 in place: the pad list's note
line above its header, and the chip's SPEF extracted with the fill as the
sheet's was. Without them it failed, on the header and then on the SPEF
checksums.

The chip's routed layout equals chip_07's: the final DEF has the same
SHA-256, and the GDS differs only in its time stamps. The runs/chip_07.rst
record gives the causes and fixes behind each item below.

================================ ==================== ================================
Item                             before (chip_06)     after (chip_08)
================================ ==================== ================================
Verdict                          OPEN (tool row)      PASS, nothing pending
Capture mode, hold, fast         not timed            +0.055 ns
Capture cycle, both corners      not run              91 crossing flops, 0 bits differ
Lane markers in the deck         922, not traced      artefact; 0 in the GDS
Routing top layer                36 nets above Metal5 0
Fill in the timing               none                 flat, worst setup +0.341 ns
Placed strip read, worst         -2.271 ns            +1.132 ns
Global route overflow            2 (a round's count)  0, checked
CI, coverage                     not run              both levels, 8 min 10 s
Setup, func, slow                +0.527 ns            +0.470 ns
Hold, fast                       +0.043 ns            +0.055 ns
Power                            47.16 mW             47.47 mW
================================ ==================== ================================
