chip_19: case stall fills a lane's payload FIFO
===============================================

chip_18 (runs/chip_18.rst) left one chip mutant neither caught nor argued:
lane 2's ``u_pack.shift_data[50]`` stuck at 0, which changes a word only
when a lane's payload FIFO holds three words. Commit c9147e7 changes one
tile of case stall so that lane 2's FIFO does (tb/README.rst, section
Mutant survivors; tests/cases/README.rst). The RTL, constraints, flow and
every other case are those of chip_18.

From a fresh clone of main at c9147e7, with the lock beside it (release
2.0's two limits files) and an empty build folder, on 2026-12-23::

    make signoff TOOL_THREADS=8 LANE_SIGNOFF_CORES=12 CHIP_SIGNOFF_CORES=12

ran from 09:12:30 to 09:52:01 UTC (40 minutes) and passed both levels and
every project check. It ran without ``--record``, so the record check
compared every figure with chip_18's and lane_19's in runs/signoff.csv:
all equal. Both final DEFs equal chip_18's byte for byte (the chip's
SHA-256 d854c6c442d214da..., as chip_17's). From the log::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS wic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 94 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  coverage     3 of 3 items passed, 399 s
    PASS  mutants      2 of 2 items passed, 900 s
    PASS  lvs          25 of 25 items passed, 1029 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_tile_cycles=2124 bench_sustained_tiles=128 ... power_mw=34.643 period_ns=11.764 setup_slack_ns=0.60454 hold_slack_ns=0.076289 ...
    SIGNOFF PASS wic_chip: 31 passed; not applicable: frozen, rebuilt, faults
    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.1%
    chain 3: length 1850, 5582 shifts, first one out after 1850, 0 mismatches
    scan-capture PASS at slow fast (build/checks/capture)
    XCHECK PASS (build/checks/xcheck/netlist.log)
    flat-timing PASS
    ir-em: VDD: top 2.190 mV at u_core.g_lane[2].u_lane plus lane 0.289 mV = 0.2066 % (at most 3 %) PASS
    signal layers: 9991 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    make signoff: every step ended without error

Against chip_18
---------------

========================== ================================ ================================
Figure                     chip_18 (lane_19), a5218d1       chip_19 (lane_20), c9147e7
========================== ================================ ================================
Mutants, chip              28 of 30, 18 of 20 control       29 of 30, 18 of 20 control
Coverage, chip, lines      99.6% (1,313 of 1,318)           99.8% (1,316 of 1,318)
Coverage, chip, branches   96.5% (575 of 596)               96.6% (576 of 596)
Mutants, lane              29 of 30, 20 of 20               29 of 30, 20 of 20
Coverage, lane             99.7%, 98.9%                     99.7%, 98.9%
Power, chip workload       34.643 mW                        34.643 mW
Run stall, cycles          43,126                           43,211
========================== ================================ ================================

Run stall catches chip mutant 6 (``shift_data[50]``); lane_pack.sv's lines
141 to 145, the push into the FIFO's third place, are now covered at the
chip. One chip mutant ends as hung in run fastpix, which the sign-off
counts as caught. The survivors are chip 12, 90 and 92 and lane 13, each
argued in tb/README.rst. Against release 2.0's chip_17 the figures are
those of runs/chip_18.rst but for these.

A probe outside the repository found the tile. It added a monitor of the
payload FIFOs to a copy of the chip bench and measured, per lane, the most
bits that the FIFO and the word being filled held. Case stall held 80 in
lane 2 at strip 3's tile 2, where the lane's word waited seven cycles
while lane 3 ended and lane 1 and two headers held the packer, but its
chunks broke off. Of 240 tiles tried in that place, three checkerboards
held 98 bits, a third word, at 11.764 and 10.0 ns. With the mutant forced
into lane 2 of the same copy, run stall on the new case fails at both core
clocks::

    BENCH FAIL at 445493.250 ns: tile 26 word 43 (stream word 1257): seen 0x5aa956ab, expected 0x5aad56ab

and on the old case passes.

Other draws
-----------

After the run, the sign-off's draw with seed 2 on the same build (``signoff
run signoff/wic_chip.toml --only mutants --seed 2 -j 10``) passed in 180 s,
with 29 of 30 and 18 of 20 in control. Run stall catches its mutant 5, lane
2's ``u_pack.payload[38]`` stuck at 1 at the FIFO's hold input, which
survived the same draw on chip_18's cases; mutants 25, 99 and 101 survive
(tb/README.rst, section Mutant survivors).

The 100 MHz trial
-----------------

The trial of runs/chip_18.rst was repeated on c9147e7 in a scratch copy,
with design.json's sys_clk at a period and target of 10.0 ns, pix_clk at
40.0 ns and designs/wic_lane.json's clk at 10.0 ns; nothing of it is
committed::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        9 of 9 items passed, 12 s
    figures: bench_tile_cycles=2015
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 46 s
    figures: bench_lane_tile_cycles=2124 bench_sustained_tiles=128

    clock/sys_clk  | period_ns is 10.0; the runs applied 10.0 ns
    clock/pix_clk  | period_ns is 40.0; the runs applied 8.926, 40.0 ns
    clock/lnk_clk  | period_ns is 20.0; the runs applied 20.0 ns
    clock/spi_sclk | period_ns is 100.0; the runs applied 100.0 ns
    clock/clk      | period_ns is 10.0; the runs applied 10.0 ns        (lane)

    run workload, sys_clk period 10.000 ns, pix_clk period 40.002 ns
    workload: 128 of 128 tiles carried a trailer, 0 failed their check
    workload: STATUS 0x0118, DROPS 0; SLOT_STALL may be set at the full rate
    run stall, sys_clk period 10.000 ns, pix_clk period 40.002 ns

Not checked
-----------

The test command, ``.ci/run`` (``make ci TOOL_THREADS=4``), ran in a fresh
clone of c9147e7 with the lock beside it, an empty build folder and an
empty HOME, from 09:52:40 to 10:00:04 UTC, beside the seed-2 draw, and
passed: the model and cases checks, ``--only
lock,design,bench,coverage,mutants`` at both levels (5 passed each),
``make lane-match`` and both early sign-offs. The link reset race sweep is
not part of ``make signoff`` and was not run.
