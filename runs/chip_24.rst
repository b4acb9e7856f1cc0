chip_24: release 2.2's release run
==================================

From a fresh clone of main at 7999891, with the lock beside it (release
2.1's, unchanged) and an empty build folder, on 2026-12-24::

    make signoff LANE_SIGNOFF_ARGS=--release CHIP_SIGNOFF_ARGS=--release TOOL_THREADS=8 LANE_SIGNOFF_CORES=12 CHIP_SIGNOFF_CORES=12
    make board-timing RUN=chip_24
    make power-breakdown

ran from 16:36:27 to 17:46:05 UTC (70 minutes, with the test command
running beside it for its first 12). Both levels passed as release runs and
every project check passed. The record check compared every figure with
chip_23's and lane_24's: all within their bounds, and both final DEFs equal
chip_23's and lane_24's byte for byte (chip SHA-256 25e2b392662d54bd...,
lane 0ae288258e15d26d...). From the log::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS wic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        18 of 18 items passed, 133 s
    PASS  gatesim      24 of 24 items passed, 350 s
    PASS  mutants      2 of 2 items passed, 1578 s
    PASS  lvs          25 of 25 items passed, 1955 s
    PASS  drc          3 of 3 items passed, 3058 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=34.808 period_ns=11.764 setup_slack_ns=0.14739 hold_slack_ns=0.030276 ...
    SIGNOFF PASS wic_chip: 31 passed; not applicable: frozen, rebuilt, faults
    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.2%
    scan-capture PASS at slow fast (build/checks/capture)
    XCHECK PASS (build/checks/xcheck/netlist.log)
    ir-em: PASS
    signal layers: 10424 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    tm2-space PASS: no TM2.bR marker in wic_chip (177 merged TopMetal2 shapes)
    make signoff: every step ended without error

The flat timing gives release 2.1's figures: func setup +0.432 ns (the
strip read into lane 0), strip read +0.432, +0.561, +0.733 and +0.641 ns
for lanes 0 to 3, lnk_d +0.713 ns setup and +1.193 ns hold (fast), shift
+0.160 ns setup, hold +0.069 ns (func, fast). The mutant draw leaves release
2.1's survivors: chip 12, 90 and 92, lane 13. Power by group (make
power-breakdown): 34.808 mW, of which the pads 11.511 mW and the four lanes
5.039 mW each as their own run.

The board timing sheet's tables (make board-timing) equal release 2.1's but
for sys_error's fast-corner margin, 18.78 ns where it was 18.79; they were
committed as ec40fd2.

Hand-off
--------

With the checkout brought to ec40fd2, whose only change is the sheet,
``make handoff RUN=chip_24 HANDOFF_RELEASE=1`` collected 20 files in 16 s::

    handoff: 20 files in build/handoff (wic_chip PASS, wic_lane PASS), manifest build/handoff/manifest.txt

The manifest names both release sign-offs and shows every layout view
written again from its routed database equal to what the sign-off read.
The README's picture is this run's chip (``make chip-route-image
IMAGE_SIZE=560``).

The test command
----------------

``.ci/run`` (``make ci TOOL_THREADS=4``) ran in a fresh clone of 7999891
with the lock beside it, an empty build folder and an empty HOME, from
16:36:32 to 16:48:43 UTC, and passed, ``make tm2-space-cases`` with its
eight cases among its steps.
It passed again in a fresh clone of 24e128c, whose changes after 7999891
are the sheet, the records and the documents, from 18:08:01 to 18:19:31 UTC.
