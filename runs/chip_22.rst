chip_22: release 2.1's release run
==================================

From a fresh clone of main at 177ea7b, with the lock beside it (release
2.1's: both limits files, both benches, the cases and a tb/pending of four
rows, which the commit's tb/pending drops) and an empty build folder, on
2026-12-23::

    make signoff LANE_SIGNOFF_ARGS=--release CHIP_SIGNOFF_ARGS=--release TOOL_THREADS=8 LANE_SIGNOFF_CORES=12 CHIP_SIGNOFF_CORES=12
    make board-timing RUN=chip_22
    make power-breakdown

ran from 20:39:19 to 21:33:47 UTC (54 minutes). Both levels passed as
release runs and every project check passed. The record check compared
every figure with chip_21's and lane_22's: all within their bounds, and
both final DEFs equal chip_21's and lane_22's byte for byte (chip SHA-256
6c5fb47da5a08f67..., lane 0ae288258e15d26d...). From the log::

    PASS  bench        9 of 9 items passed, 12 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS wic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        18 of 18 items passed, 122 s
    PASS  gatesim      24 of 24 items passed, 283 s
    PASS  mutants      2 of 2 items passed, 1201 s
    PASS  lvs          25 of 25 items passed, 1477 s
    PASS  drc          3 of 3 items passed, 2329 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=34.808 period_ns=11.764 setup_slack_ns=0.14739 hold_slack_ns=0.030277 ...
    SIGNOFF PASS wic_chip: 31 passed; not applicable: frozen, rebuilt, faults
    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.2%
    CAPTURE PASS
    XCHECK PASS (build/checks/xcheck/netlist.log)
    ir-em: PASS
    signal layers: 10424 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    make signoff: every step ended without error

The bench and gatesim checks run the locked chip bench, which checks the
error pin and the error interrupt after every case run, on the RTL and on
the netlists; its runs workload, config, lnkreset and ready, which failed
on release 2.0's RTL, pass.

Power by group at the typical corner on the workload (make
power-breakdown): 34.808 mW, of which the pads 11.511, the macros 20.271
(the four lanes at 5.039 mW each, as their own run, and the top's SRAMs),
the top's clock 1.996, its flops 0.859 and its logic 0.170 mW. The four
lanes come to 20.156 mW and the rest of the top to 3.141 mW (2.97 in
release 2.0).

Hand-off
--------

``make handoff RUN=chip_22 HANDOFF_RELEASE=1`` first stopped in the same
checkout, since ``make board-timing`` had written the sheet's new tables
into doc/board_timing.rst::

    handoff: the checkout at 177ea7b9e9ea has uncommitted changes
    handoff: FAIL, no manifest written (problems: 1)

The sheet was committed (16721a7), the checkout brought to that commit,
whose other change is the race bench's, and the hand-off then collected 20
files in 15 s::

    handoff: 20 files in build/handoff (wic_chip PASS, wic_lane PASS), manifest build/handoff/manifest.txt

The manifest names both release sign-offs and shows every layout view
written again from its routed database equal to what the sign-off read.

The link reset race
-------------------

``make race-sweep RACE_RELEASE=2.1`` on chip_21's layout, which equals
chip_22's, first failed: the race bench never set the locked camera's
period, so pix_clk stood still and every step hung in bring-up
(``BENCH FAIL ... watchdog``, 0 of 2,220 steps ended). With the period set
(commit 63afae2; run race_2.1_20261223_2118) it finds no failing arrival at
either corner::

    slow corner: 200 sweep steps from -72500 to -52600 ps, 80 locating and 0 bisection steps; 0 failing, 0 undecided
      no failing arrival
    fast corner: 200 sweep steps from -71500 to -51600 ps, 80 locating and 0 bisection steps; 0 failing, 0 undecided
      no failing arrival
    RACE PASS

The test command
----------------

``.ci/run`` (``make ci TOOL_THREADS=4``) ran in a fresh clone of 83e4e50
with the lock beside it, an empty build folder and an empty HOME, from
21:40:18 to 21:49:00 UTC, and passed: the model checks, the cases against
a fresh generation, the lock, design, bench, coverage and mutant checks of
both levels, the lane's match with release 1.2's lane, and both levels'
early sign-off on their placed layouts.
