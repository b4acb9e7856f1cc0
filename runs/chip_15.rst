chip_15: release 1.2
====================

Release 1.2 is commit 2914d86. From a fresh clone of it with the locked
limits beside it and an empty build folder, ``make signoff`` ran with both
sign-offs as release runs (``LANE_SIGNOFF_ARGS=--release
LR_SIGNOFF_ARGS=--release``), from 22:18:06 to 23:15:47 UTC on 2026-12-22
(58 minutes, four threads a tool and eight for each sign-off). Then
``make board-timing HANDOFF_LEVEL=link_reset RUN=chip_15`` wrote the board
timing sheet's tables, committed as f433722, ``make power-breakdown`` read
both sign-offs, and ``make handoff RUN=chip_15 HANDOFF_LEVEL=link_reset
HANDOFF_RELEASE=1`` collected the hand-off from that commit.

A first release run at b4052ec, started at 21:48, was stopped at 22:15
while the chip's sign-off was in DRC. Its lane sign-off had passed, but
``runs/signoff.csv`` had no row for ``wic_chip_link_reset`` yet, so the
chip's record check would have failed as in chip_10. The rows were written
with ``--record`` on that run's layout, committed in 2914d86, and the run
was started again from a fresh clone of it.

The run built and signed off the lane (lane_16), rebuilt release 1.0's chip
and release 1.1's ECO, each held to its release's final DEF, ran release
1.2's ECO, its GDS and the sign-off of ``wic_chip_link_reset``, then every
project check on release 1.2's chip and the race sweep on both releases.
The chip's sign-off took about half an hour, DRC 1,797 s and LVS 1,097 s
side by side, mutants 919 s::

    SIGNOFF PASS wic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    eco-start-check: the ECO starts from release 1.0's final DEF
    lr-start-check: the ECO starts from release 1.1's final DEF
    pins reconnected: 11
    cells added: 0
    cells removed: 0
    cells moved: 0
    cells resized: 0
    nets rerouted: 10
    antenna nets: 0
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 113 s
    PASS  ir           2 of 2 items passed, 538 s
    PASS  mutants      2 of 2 items passed, 919 s
    PASS  lvs          25 of 25 items passed, 1097 s
    PASS  drc          3 of 3 items passed, 1797 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wic_chip_link_reset: 32 passed; not applicable: rebuilt, faults
    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.3%
    utilisation: flat 43.6%
    chain 0: length 1869, 5639 shifts, first one out after 1869, 0 mismatches
    chain 3: length 1848, 5639 shifts, first one out after 1848, 0 mismatches
    scan-capture PASS at slow fast (build/eco/link_reset/checks/capture)
    XCHECK PASS (build/eco/link_reset/checks/xcheck/netlist.log)
    flat: func   slow             chip                         setup    0.340 PASS
    flat: func   fast             chip                         hold     0.046 PASS
    flat: func   slow             lnk_d:output                 setup    0.647 PASS
    flat: shift  slow             chip                         setup    1.073 PASS  sys_clk -> lnk_fclk
    ir-em: VDD: top 3.461 mV at u_core.g_lane[2].u_lane plus lane 0.352 mV = 0.3177 % (at most 3 %) PASS
    ir-em: VSS: top 3.560 mV at u_core.g_lane[2].u_lane plus lane 0.412 mV = 0.3310 % (at most 3 %) PASS
    signal layers: 9768 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    base layers: PASS, 0 differences
    race-sweeps: release 1.1 fails in 3 windows, as measured
    RACE PASS
    make signoff: every step ended without error

Both reports mark the run as a release run, and the lock check compared the
locked limits with the copies beside the clone in both. Chains 1 and 2 are
1,838 and 1,835 long, as in chip_13. Scan capture counted 93 crossing
flops, 92 of them seen after a source on the other clock changed, and
passed at both corners. The
mutants draw killed 29 of 30 (96.7%) and 19 of 20 of the control logic
(95%); the survivors are release 1.1's ``read_hold`` and the link reset
synchroniser's first stage, both never reset, as the bench's README says.
Coverage is 99.62% of lines and 99.49% of branches.

The race
--------

Release 1.1's sweep (run race_1.1_20261222_2305) gave chip_14's windows to
the picosecond, and release 1.2's (race_1.2_20261222_2311) found none:

======= ====== ============================== ========== ==================
Release Corner Failing arrivals (ps)          Width (ps) Failure
======= ====== ============================== ========== ==================
1.1     slow   -24,122 to -3,747              20,375     sent twice or a
                                                         nibble taken wrong;
                                                         sent count unknown
1.1     slow   -3,647 to -3,541               106        sent count unknown
1.1     fast   -14,328 to -1,428              12,900     as at the slow
                                                         corner
1.2     slow   none                           --         --
1.2     fast   none                           --         --
======= ====== ============================== ========== ==================

Each edge was bisected to under 10 ps. A sweep of both corners takes about
six minutes on five threads.

Against release 1.1
-------------------

============================================ ============= =============
Figure                                       chip_13       chip_15
============================================ ============= =============
Sign-off of the chip, release                PASS, 31      PASS, 32
                                             (lock apart)  (lock in)
Setup, sign-off, slow (ns)                   +0.465        +0.465
Hold, sign-off, fast (ns)                    +0.056        +0.056
Setup, flat with fill, slow (ns)             +0.340        +0.340
Hold, flat with fill, fast (ns)              +0.046        +0.046
lnk_d output setup, flat (ns)                +0.647        +0.647
lnk_fclk, shift mode, flat (ns)              +1.074        +1.073
Scan chains (shifts)                         1,835-1,869   1,835-1,869
Signal nets                                  9,767         9,768
Routed wire (um)                             1,283,166     1,284,693
Power on the workload (mW)                   47.76         47.76
Cells added, removed, moved, resized         644, 129,     0, 0, 0, 0
                                             0, 0
Nets rerouted                                1,104         10
Pins reconnected, spares used                --            11, 1
Link reset race, slow / fast (ns)            20.4 / 12.9   none / none
============================================ ============= =============

In the board timing sheet the latest arrival of sys_rst_n at a reset
synchroniser or a flop that it resets grows from 2.37 to 2.64 ns at the
slow corner, now that the soft link reset synchroniser's stages take it
too, with 8.79 ns of margin.

Power
-----

``make power-breakdown`` read both sign-offs (specification, section 11,
Breakdown). The chip draws 47.76 mW, 28.49 mW of it the four lanes at
7.122 mW each, 11.56 mW the pads (7.94 mW of it switching into the board's
10 pF, 5.45 mW on lnk_fclk), 2.75 mW the top's clock tree and 1.18 mW the
top's SRAMs. In the chip's workload the lanes are busy 40.4, 41.8, 34.5 and
10.1% of the cycles.

Hand-off
--------

``make handoff RUN=chip_15 HANDOFF_LEVEL=link_reset HANDOFF_RELEASE=1`` at
f433722 took 15 s and wrote 20 files with their manifest. Both DEFs and the
lane's views written again from the routed databases equal what the
sign-offs read. From the manifest::

    Roscoff-WIC release 1.2 hand-off of run chip_15, chip level wic_chip_link_reset
      wic_chip: SIGNOFF PASS (release), signoff 1.6d, build/signoff/wic_chip_link_reset/report.json sha256 2a15e434da42bec2bc691f2f94d22380c796f9faf2ae6dc1e9c2d6b66fc01ca4
      wic_lane: SIGNOFF PASS (release), signoff 1.6d, build/signoff/wic_lane/report.json sha256 2aae00e66fe116e1da24732b722144b76d0ef1786275db837b40f0446d1cb821
      build/eco/link_reset/wic_chip_6_final.def: written again from its routed database, equal to what wic_chip's sign-off read (eb33f555cb5b2303)
        95802232  bc880e5519871a92...  chip/wic_chip.gds
         1268513  3025edaa409c8359...  chip/wic_chip.v
        10805890  1e6ad128d0974f8d...  lane/wic_lane.gds

Not run
-------

``make signoff-1.1`` and ``make signoff-1.0``, which sign off the earlier
releases' chips again, were not run at this commit; release 1.1's bench
passes on its RTL in CI.
