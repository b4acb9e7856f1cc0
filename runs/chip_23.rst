chip_23: the supply ring's TopMetal2 lines 5 um apart (TM2.bR)
===============================================================

Release 2.1's layout (chip_22) breaks the kit's recommended rule TM2.bR
twice: the core ring's south and north sides are two 12 um TopMetal2 lines
3.0 um apart over 2,713.76 um, where the rule asks 5.0 um beside a line
wider than 5.0 um over a run of more than 50.0 um. The sign-off's DRC, which
runs the kit's deck with its recommended rules on, passed chip_22; the
kit's deck writes the rule as a separation between TopMetal2 and its own
wide parts and reports no marker for these lines. ``make tm2-space``
(scripts/check_tm2_space.py) checks the rule on the merged TopMetal2 of the
chip's GDS; on chip_22's GDS, rebuilt from 5b80567 on 2026-12-24 with a
final DEF equal to chip_22's (SHA-256 6c5fb47da5a08f67...), it fails::

    tm2-space: TM2.bR at (1715.04, 362.28): 3.00 um apart over 2713.76 um
    tm2-space: TM2.bR at (1715.04, 3066.18): 3.00 um apart over 2713.76 um
    tm2-space FAIL: 2 TM2.bR marker(s), see /tmp/tm2.tsv

The ring now keeps 5.0 um between its TopMetal2 lines and 3.0 um between its
TopMetal1 lines (west and east), for which the kit has no such rule
(flow/wic_chip/power_grid.tcl, 70b45f6). The chip was laid out again from its
floorplan stage. Placement, clock tree and signal routing are unchanged: a
layer-by-layer XOR of the new GDS against chip_22's differs only on
TopMetal1, TopVia2, TopMetal2 and the TopMetal1 and TopMetal2 fill, and
every signal, the cell count and the flat timing's figures are chip_22's.

At d66183e, in the checkout with its build folder emptied, on 2026-12-24::

    make signoff TOOL_THREADS=8 LANE_SIGNOFF_CORES=12 CHIP_SIGNOFF_CORES=12 CHIP_SIGNOFF_ARGS=--record

ran from 15:25:14 to 16:33:14 UTC (68 minutes). The lane (lane_24, final
DEF equal to lane_22's, SHA-256 0ae288258e15d26d...) and the chip (chip_23,
final DEF 25e2b392662d54bd...) passed, and every project check passed.
From the log::

    SIGNOFF PASS wic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  ir           2 of 2 items passed, 1199 s
    PASS  lvs          25 of 25 items passed, 1942 s
    PASS  drc          3 of 3 items passed, 2926 s
    figures: ... power_mw=34.808 period_ns=11.764 setup_slack_ns=0.14739 hold_slack_ns=0.030276 ...
    SIGNOFF PASS wic_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.2%
    scan-capture PASS at slow fast (build/checks/capture)
    XCHECK PASS (build/checks/xcheck/netlist.log)
    ir-em: VDD: top 2.200 mV at u_core.g_lane[2].u_lane plus lane 0.289 mV = 0.2074 % (at most 3 %) PASS
    ir-em: VSS: top 2.270 mV at u_core.g_lane[2].u_lane plus lane 0.295 mV = 0.2138 % (at most 3 %) PASS
    signal layers: 10424 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    tm2-space PASS: no TM2.bR marker in wic_chip (177 merged TopMetal2 shapes)
    make signoff: every step ended without error

The record (runs/signoff.csv) moves by less than 0.01 ps: setup slack
0.147386 ns (0.147395 in chip_21), hold 0.030276 ns (0.030277). The flat
timing's figures are chip_22's: strip read +0.432, +0.561, +0.733 and
+0.641 ns for lanes 0 to 3, lnk_d +0.713 ns setup, shift +0.160 ns.

``make tm2-space-cases`` writes eight small layouts and runs the check on
each: 12 um lines 3 um apart over 2.7 mm (fail) and 5 um apart (pass), a
12 um line 4 um from a 4 um line (fail), two 4 um lines (pass), runs of 49
um (pass) and 51 um (fail), two 5.0 um lines (pass, the rule asks wider than
5.0 um) and a 3 um gap under an IND region (pass). With one expected verdict
changed, the target fails.
