chip_17: release 2.0
====================

Release 2.0 is commit 24769c6. From a fresh clone of it with the lock beside
it and an empty build folder, ``make signoff LANE_SIGNOFF_ARGS=--release
CHIP_SIGNOFF_ARGS=--release`` ran from 03:42:03 to 04:30:15 UTC on
2026-12-23 (48 minutes, six threads a tool, eight for the lane's sign-off
and ten for the chip's). Then ``make board-timing RUN=chip_17`` wrote the
board timing sheet's tables, committed as e71e68f, ``make power-breakdown``
read both sign-offs, and ``make handoff RUN=chip_17 HANDOFF_RELEASE=1``
collected the hand-off from that commit.

The run built both levels from RTL, signed off the lane (lane_18) and the
chip, both as release runs, and ran every project check on the chip::

    SIGNOFF PASS wic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1137 s
    PASS  lvs          25 of 25 items passed, 1321 s
    PASS  drc          3 of 3 items passed, 2073 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_tile_cycles=2124 bench_sustained_tiles=128 ... power_mw=34.686 period_ns=11.764 setup_slack_ns=0.60454 ...
    SIGNOFF PASS wic_chip: 31 passed; not applicable: frozen, rebuilt, faults
    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.1%
    utilisation: flat 43.5%
    chain 3: length 1850, 5582 shifts, first one out after 1850, 0 mismatches
    scan-capture PASS at slow fast (build/checks/capture)
    XCHECK PASS (build/checks/xcheck/netlist.log)
    flat-timing PASS
    ir-em: VDD: top 2.190 mV at u_core.g_lane[2].u_lane plus lane 0.289 mV = 0.2066 % (at most 3 %) PASS
    ir-em: VSS: top 2.261 mV at u_core.g_lane[2].u_lane plus lane 0.295 mV = 0.2130 % (at most 3 %) PASS
    signal layers: 9991 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    make signoff: every step ended without error

Both reports mark the run as a release run, and the lock check compared
the lock with the project's copies in both. The chip's goals hold power_mw
at 34.686 mW against at most 43.0, the longest tile at 2,124 cycles, 128
sustained tiles and the die at 11,764,900 um2. The record check found every
figure within 2% of chip_16 and lane_17, and the final DEFs of both levels
equal theirs byte for byte, so the figures of runs/chip_16.rst hold for this
run: power by line, the clock tree by stage, the clock arrivals, the flat
timing, each lane's flat power in the chip's workload and the link reset
race sweep (make race-sweep, run race_2.0_20261223_0342, no failing arrival
at either corner; the sweep is not part of ``make signoff``).

Power
-----

====================== ========= ========= ===========
Part (mW)              chip_15   chip_17   Change
====================== ========= ========= ===========
Pads                   11.563    11.555    -0.008
Lanes, 4 x lane run    28.488    20.157    -8.331
                       (7.122)   (5.039)
Rest of the top        7.709     2.974     -4.735
Total                  47.760    34.686    -13.074
====================== ========= ========= ===========

The rest of the top is its clock tree (1.773 mW), registers and logic by
unit (1.084 mW) and SRAMs (0.117 mW); the lane is clock 0.769, registers
2.021, logic 0.371 and tile SRAM 1.878 mW. Taken with the sign-off's model
of the SRAMs' pin conditions, which undercounts a strip SRAM whose read
strobe is low when idle, the chip comes to about 36.0 mW by our estimate
(runs/chip_16.rst).

Hand-off
--------

``make handoff RUN=chip_17 HANDOFF_RELEASE=1`` at e71e68f took 14 s and
wrote 20 files with their manifest. Both DEFs and the lane's views written
again from the routed databases equal what the sign-offs read. From the
manifest::

    Roscoff-WIC release 2.0 hand-off of run chip_17
      wic_chip: SIGNOFF PASS (release), signoff 1.6d, build/signoff/wic_chip/report.json sha256 0ceea6e8fd7b7fa1ba012b15913ea8b4b51c93d3d61c5b75653e20598fe90036
      wic_lane: SIGNOFF PASS (release), signoff 1.6d, build/signoff/wic_lane/report.json sha256 a38297a3c9502407ff23aea22d70b96861a9e07e2f3fa90c559fda0b717593b9
      build/wic_chip/wic_chip_6_final.def: written again from its routed database, equal to what wic_chip's sign-off read (d854c6c442d214da)
        96064484  72fcbad0ce3a917e...  chip/wic_chip.gds
         1283081  49c55c8fe5f75873...  chip/wic_chip.v
            5495  9d5aef3afe75cbe7...  chip/wic_chip_func.sdc
            4707  fea127475f7b70bf...  chip/wic_chip_pads.tsv
        14900225  ef5144ccca53a825...  chip/wic_chip_slow.spef
        10834278  596ea7c362cec6a0...  lane/wic_lane.gds
           62761  2704d7cf7bdb3a3d...  lane/wic_lane.lef
           19777  188e21a0a6e4b3c8...  board/board_timing.rst

Not checked
-----------

The chip's early check on synthesis's netlist, which CI ran until then,
fails on the scan outputs, since only the layout's stitch holds them with
scan_en; CI runs it on the placed layout since a later commit, and the
release run does not run it. Mutants 6, 12, 90, 92 and 96 of the chip and 13
of the lane survive (tb/README.rst), and lane mutant 100 is caught only by
the extra bench, which a release run leaves out.
