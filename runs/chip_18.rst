chip_18: release 2.0's design with the 100 MHz grade's benches
===============================================================

Run chip_19 (runs/chip_19.rst) repeats this run with one tile of case
stall changed, which catches chip mutant 6; its figures are this run's
but for the chip's mutants and coverage.

This run signs off release 2.0's design (RTL, constraints and layout flow
unchanged since commit 24769c6) with the benches, model and cases of the
100 MHz speed grade, at 85 MHz. It is not a release run: release 2.0 stays
commit 24769c6 and run chip_17. From a fresh clone of main at a5218d1, with
the lock beside it (release 2.0's two limits files) and an empty build
folder, on 2026-12-23::

    make signoff TOOL_THREADS=8 LANE_SIGNOFF_CORES=12 CHIP_SIGNOFF_CORES=12 \
        LANE_SIGNOFF_ARGS=--record CHIP_SIGNOFF_ARGS=--record

ran from 07:26:05 to 08:08:42 UTC (43 minutes). It built both levels from
RTL, signed off the lane (lane_19) and the chip, and ran every project
check on the chip. The chip's final DEF equals chip_17's byte for byte
(SHA-256 d854c6c442d214da...), and every layout figure of the record
equals chip_17's and lane_18's, so the layouts are release 2.0's. From the
log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        9 of 9 items passed
    PASS  coverage     3 of 3 items passed, 27 s
    PASS  mutants      2 of 2 items passed, 110 s
    figures: bench_tile_cycles=2015 ... power_mw=5.0392 period_ns=11.764 setup_slack_ns=0.25843 hold_slack_ns=0.070201 ...
    SIGNOFF PASS wic_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 99 s
    PASS  gatesim      24 of 24 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 992 s
    PASS  lvs          25 of 25 items passed, 1194 s
    PASS  drc          3 of 3 items passed, 1838 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_lane_tile_cycles=2124 bench_sustained_tiles=128 ... power_mw=34.643 period_ns=11.764 setup_slack_ns=0.60454 hold_slack_ns=0.076289 ...
    SIGNOFF PASS wic_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.1%
    chain 3: length 1850, 5582 shifts, first one out after 1850, 0 mismatches
    scan-capture PASS at slow fast (build/checks/capture)
    XCHECK PASS (build/checks/xcheck/netlist.log)
    flat-timing PASS
    ir-em: VDD: top 2.190 mV at u_core.g_lane[2].u_lane plus lane 0.289 mV = 0.2066 % (at most 3 %) PASS
    signal layers: 9991 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    make signoff: every step ended without error

Both levels ran with ``--record``, so the record check wrote the figures to
runs/signoff.csv instead of comparing them; against chip_17's row only the
chip's power_mw changed (34.6859 to 34.6426). The gate-level runs are on
release 2.0's synthesised and routed netlists: 24 at the chip and 12 at the
lane, each from three random start states and all ones.

What changed in the benches and cases
-------------------------------------

tb/README.rst and tests/cases/README.rst give the details and the reasons.

- The chip bench's camera follows the core clock: pix_clk is four sys_clk
  periods and 2 ps (47.058 ns at 11.764 ns, 40.002 ns at 10.0 ns), so the
  two clocks still drift against each other; fastpix runs the camera at
  10.5/11.764 of a sys_clk period, faster than the core at both rates.
  Every run prints the periods that it applies.
- A full-rate run is judged by OVERRUN, LINE_LEN and FIFO_OVF clear, DROPS 0,
  every word equal to the model's and TILE_CYCLES within 4,096, with
  SLOT_STALL allowed; the workload prints STATUS and DROPS.
- Run spi checks TILE_CYCLES lane by lane: four one-strip frames put a noise
  tile on each lane in turn, and each lane must read within 64 cycles of
  lane 0. Run config resets the link first with lnk_ready held low and on
  an idle link, then sweeps the payload.
- The lane bench bounds the close of every tile that spends its budget (50
  cycles after its last word, specification, section 5), and run reset
  adds a third pulse in the coding of tile 5. The lane's extra bench
  (tests/wic_lane_finish_tb.sv) is gone.
- The model takes the core period; gen_cases raised blanking and line gaps
  so that every case keeps to the interface's rules at 11.764 and 10.0 ns
  (crc_workload's line gap from 2 to 16 pixel cycles, W/64 at 1,024
  columns); pixels, seeds and streams are unchanged.

Before and after
----------------

======================== ============================== ==========================================
Figure                   chip_17 (lane_18), release 2.0 chip_18 (lane_19)
======================== ============================== ==========================================
Power, chip workload     34.686 mW                      34.643 mW
- pads                   11.555                         11.519
- four lanes at lane run 20.157 (5.039 each)            20.157 (5.039 each)
- rest of the top        2.974                          2.967
Chip workload length     2.16 ms                        2.185 ms (185,720 cycles)
Coverage, chip           99.6% lines, 96.5% branches    99.6% (1,313 of 1,318), 96.5% (575 of 596)
Coverage, lane           99.7% lines, 98.9% branches    99.7% (591 of 593), 98.9% (261 of 264)
Mutants, chip            28 of 30, 17 of 20 control     28 of 30, 18 of 20 control
Mutants, lane            29 of 30, 20 of 20 (19 by the  29 of 30, 20 of 20, all by the
                         locked bench alone)            lane bench
lane_tile_cycles, chip   2,124                          2,124
sustained_tiles          128                            128
tile_cycles, lane        2,015                          2,015
======================== ============================== ==========================================

The chip's power falls by 0.043 mW because the workload's 32 lines now have
16-cycle gaps: the same pixels and stream take 2.185 ms instead of 2.16, so
the pads toggle a little less often (``make power-breakdown`` on this run;
the lanes' busy shares are 40.0, 41.4, 34.2 and 10.0%). Release 2.0's power
figure stays chip_17's.

The chip's draw catches 28 of 30 (one more proved equivalent; two of the
28 end as hung in run fastpix) and 18 of 20 in control (two more proved
equivalent). Run spi now catches mutant 96, ``u_packer.g_count[3].cycles``
with its increment stuck at 0. The survivors are 6 (lane 2's
``u_pack.shift_data[50]`` stuck at 0), 12 (``u_spi_slave.read_hold`` never
reset), 90 (``u_lnk_rst_sync.stage1`` never reset) and 92 (lane 2's
``u_wavelet.load_q`` never reset). The lane's draw catches 29 of 30 (one
more proved equivalent) and 20 of 20 in control, mutant 100
(``u_pack.full`` stuck at 0) by run reset; lane mutant 13 (``lift_run``
stuck at 1) survives. tb/README.rst argues 12, 90, 92 and lane 13
unreachable; for 6 no input that reaches it was found and no argument holds
for every input, so it stays a survivor.

The 100 MHz trial
-----------------

In a scratch copy of a5218d1 (``git archive``), design.json's sys_clk was
set to a period and target of 10.0 ns and pix_clk to 40.0 ns, and
designs/wic_lane.json's clk to 10.0 ns; nothing of it is committed. Then::

    signoff run signoff/wic_lane.toml --only design,bench -j 3 --out build/signoff/bench-lane
    signoff run signoff/wic_chip.toml --only design,bench -j 3 --out build/signoff/bench-chip

gave, with the whole sign-off's synthesis running beside them::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        9 of 9 items passed, 9 s
    figures: bench_tile_cycles=2015
    SIGNOFF PARTIAL wic_lane (not signed off): 2 passed; not run: lock, coverage, mutants, ...
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 46 s
    figures: bench_lane_tile_cycles=2124 bench_sustained_tiles=128
    SIGNOFF PARTIAL wic_chip (not signed off): 2 passed; not run: lock, coverage, mutants, ...

The bench check's lines on the clocks each run applied::

    clock/sys_clk  | period_ns is 10.0; the runs applied 10.0 ns
    clock/pix_clk  | period_ns is 40.0; the runs applied 8.926, 40.0 ns
    clock/lnk_clk  | period_ns is 20.0; the runs applied 20.0 ns
    clock/spi_sclk | period_ns is 100.0; the runs applied 100.0 ns
    clock/clk      | period_ns is 10.0; the runs applied 10.0 ns        (lane)

and at 11.764 ns in this run: sys_clk 11.764 ns, pix_clk 10.5 and 47.06 ns,
lane clk 11.76 ns. Each chip run prints its periods, for example::

    run workload, sys_clk period 10.000 ns, pix_clk period 40.002 ns
    workload: 128 of 128 tiles carried a trailer, 0 failed their check
    workload: STATUS 0x0118, DROPS 0; SLOT_STALL may be set at the full rate
    run fastpix, sys_clk period 10.000 ns, pix_clk period 8.926 ns
    fastpix: STATUS 0x0016 after a frame with pix_clk at 7.000 ns

Eleven runs apply 40.002 ns and fastpix 8.926 ns (then 7.0 ns for its
overflow frame). The workload, at the full 25 Mpixel/s with the trailer on
at budget 248, reads STATUS 0x0118 (SLOT_STALL set; OVERRUN, LINE_LEN and
FIFO_OVF clear) and DROPS 0 in both grades, with lane_tile_cycles 2,124
and 128 sustained tiles; the lane's basic run gives tile_cycles 2,015. Run
times of both grades are in tb/README.rst, section Run times.

The strip read window
---------------------

After the run, ``make strip-window`` on its build took 4 s and gave the
tables of runs/window_2.0.rst again: the lane's strip data input delay
9.061 ns, lane 0's strip read needing a lead of 1.849 ns against the
1.797 ns that A_MEN of p1b0 allows, and the lane alone failing 3 endpoints
in the wavelet by at most 0.504 ns at 10.0 ns.

Not checked
-----------

The test command, ``.ci/run`` (``make ci TOOL_THREADS=4``), ran in a fresh
clone of ab7322a (a5218d1 with a planted fault added to the model's
trailer check) with the lock beside it, an empty build folder and an empty
HOME, from 08:10 to 08:24 UTC, and passed. Its sign-off runs with ``--only
lock,design,bench,coverage,mutants`` passed at both levels::

    SIGNOFF PARTIAL wic_lane (not signed off): 5 passed; not run: gatesim, ...
    SIGNOFF PARTIAL wic_chip (not signed off): 5 passed; not run: gatesim, ...

The link reset race sweep (``make race-sweep``)
is not part of ``make signoff`` and was not run. The 100 MHz trial runs
only the design and bench checks, on RTL: release 2.0's layouts do not
close at 10.0 ns (runs/window_2.0.rst), so no gate-level run, power or
mutant figure exists at 10.0 ns. Chip mutant 6 is neither caught nor
argued (above).
