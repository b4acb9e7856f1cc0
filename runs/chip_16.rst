chip_16: release 2.0's first layouts and whole sign-offs
========================================================

Both levels were laid out from release 2.0's RTL (frozen at 095c233) and
signed off whole, each with ``--record``, at commit 24769c6's layout
inputs: the lane as run lane_17 and the chip as run chip_16. The lane
passed. The chip passed every check but its goals, whose one failing item
was the pending row of ``power_mw``, with nothing left failing under it::

    SIGNOFF PASS wic_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lvs          25 of 25 items passed, 1132 s
    PASS  drc          3 of 3 items passed
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row wic_chip:goals:power_mw: remove the row
    figures: ... power_mw=34.686 period_ns=11.764 setup_slack_ns=0.60454 hold_slack_ns=0.076289 ...
    SIGNOFF FAIL wic_chip (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

The row was removed in 24769c6, and tb/pending lists no item. The release
run from a clean checkout of that commit is chip_17.

On the way
----------

A first whole run of the chip on the same layout failed ``exceptions``: two
of the functional constraints' bounds, on the scan outputs, matched no path,
because the stitch now puts an AND with scan_en before each scan_out pad and
the mode holds scan_en low. The bounds stand only in the layout flow now
(382fb9d), and the run was stopped; the layout did not change, since every
stage after the tree came out with the same content.

The chip's global route ended one or two tracks over in the 40 um gap
between lanes 1 and 2 once both levels had their gates: read select's grant
fields cross there to the packer east of the lanes. With the lanes' east
pin windows it was the gap's east end, without them its west end. Metal4
and Metal5 now keep 0.15 of their tracks back for the detailed router
instead of 0.3 (9c970d4), and the route ends with no overflow, its tightest
area 93% east of lane 2 (104% in release 1.2). Detailed routing left no
marker and no antenna violation in either level.

The scan capture check first failed at the slow corner on three chains'
last flops: its bench raised scan_en 25 ns after the capture edge and read
the first bit 5 ns later, too soon for scan_en's way through its pad, its
buffers, the new AND and the 10 pF output pad. The bench now raises scan_en
5 ns after the capture edge, inside the tester's window, and the check
passes (93 crossing flops, 0 bits differ at both corners).

The link reset race sweep first reported tiles that were not whole after
the last step of three runs, and undecided steps at the end of the fine
sweep. The kit's flop model had made u_core.u_pix_fifo.wr_gray[2] unknown on
its scan input's setup check in the functional mode, where the chain passes
into it from a sys_clk flop, and the pixel FIFO then lost a frame's start,
so the next tiles carried strip 2 of a two-strip frame. The sweep now drops
the scan inputs' checks from its delays (no flop samples its scan input with
scan_en low), and its report no longer stops on a failing stretch at the
sweep's end.

Power
-----

``make power-breakdown`` on the chip's power run and lane_17, against
release 1.2's chip_15 (mW, typical corner, each lane copy at its run's
power):

=================================== ========= =========
Line                                1.2       2.0
=================================== ========= =========
Pads                                11.563    11.555
Four lanes (each)                   28.488    20.157
                                    (7.122)   (5.039)
Top clock tree                      2.754     1.773
Packer                              1.680     0.216
Strip read and write                1.026     0.149
Link transmitter                    0.339     0.187
Strip SRAMs (four)                  1.157     0.096
Output SRAM                         0.021     0.021
Configuration, FIFO, receiver, SPI  0.498     0.299
Clock and reset block               0.021     0.021
Rest, repair buffers and spares     0.213     0.214
Total                               47.760    34.686
=================================== ========= =========

Before the packer was gated its 1.68 mW was read from the per-instance
power of the folded RTL's layout: 1.672 mW of it was the internal power of
its 505 scan flops, about 3.3 uW a flop whether it toggles or not (a flop
that never changes, slot_last, drew 3.66 uW), led by the four lanes' cycle
counts (64 flops, 0.230 mW) and the 32-flop frame, strip, maximum and
column fields. Its grant and end-of-tile fields, 268 flops, are written 128
times in the workload's 183,872 cycles, so gating them by their write
events took the packer to 0.216 mW.

The lane by group, 1.2 against 2.0: clock 1.245 and 0.769, sequential 3.425
and 2.021, combinational 0.422 and 0.371, tile SRAM 2.030 and 1.878. The
strip SRAMs' and the lane's SRAM figures rest on the sign-off's treatment of
the SRAMs' pin conditions as independent, which undercounts a strip SRAM
with its read strobe held low (about 0.26 mW each by the kit's energies and
the access counts of runs/power_1.2.rst, against 0.024) and books about
0.08 mW a lane too much for the held write data: about 1.3 mW counted in
all, which would put the chip near 36.0 mW.

The top's clock tree by stage, from the chip's final DEF:

=============== ============== ===============
Stage           1.2 cells, mW  2.0 cells, mW
=============== ============== ===============
Above the gates 379, 2.754     261, 1.689
Clock gates     0, 0           26, 0.041
Below the gates 0, 0           392, 0.084
=============== ============== ===============

Clock arrivals after the tree (``make chip-reports-cts``, latest arrival,
ns), on the folded RTL before the gates and on release 2.0:

======================= ============ ============ ============ ============
Sinks                   slow, before slow, 2.0    fast, before fast, 2.0
======================= ============ ============ ============ ============
Strip SRAM clock pins   1.718        1.802-1.808  0.944-0.945  0.857-0.878
Lane clock pins         2.617-2.718  2.671-2.680  1.297-1.322  1.235-1.326
Core registers, mean    3.483        3.572        1.696        1.664
Core registers, range   3.453-3.569  2.328-3.741  1.675-1.757  1.099-1.734
======================= ============ ============ ============ ============

The strip SRAMs stand 1.77 ns ahead of the core's mean at the slow corner,
as the latency plan asks, and the flat strip read with fill has +1.596 to
+1.730 ns. The wider range of core arrivals is the gated branches, whose
registers follow their gate's delay.

Project checks
--------------

Every project check passed on these layouts::

    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.1%
    utilisation: flat 43.5%
    chain 3: length 1850, 5582 shifts, first one out after 1850, 0 mismatches
    scan-capture PASS at slow fast (build/checks/capture)
    XCHECK PASS (build/checks/xcheck/netlist.log)
    flat: func   slow             chip                         setup    1.104 PASS
    flat: func   fast             chip                         hold     0.069 PASS
    flat: func   slow             link_reset:flops             setup   13.775 PASS
    flat: func   slow             link_reset:pins              setup    0.000 PASS  the soft reset reaches no link pin through a reset arc
    ir-em: VDD: top 2.190 mV at u_core.g_lane[2].u_lane plus lane 0.289 mV = 0.2066 % (at most 3 %) PASS
    signal layers: 9991 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5

The four chains hold 1,845 to 1,850 flops, 0.3% apart, with 32 lockup
latches at the top and 19 in each lane.

Against release 1.2
-------------------

====================================== ============= =============
Figure                                 chip_15 (1.2) chip_16 (2.0)
====================================== ============= =============
Power on the workload (mW)             47.76         34.69
Lane on its run (mW)                   7.122         5.039
Setup, sign-off, slow (ns)             +0.465        +0.605 (shift)
Hold, sign-off, fast (ns)              +0.056        +0.076
Setup, flat with fill, slow (ns)       +0.340        +1.104
Hold, flat with fill, fast (ns)        +0.046        +0.069
Strip read, flat, worst lane (ns)      +0.340        +1.596
lnk_d output setup, flat (ns)          +0.647        +1.430
Lane setup / hold (ns)                 +0.295/+0.061 +0.258/+0.070
Tightest global route area             104%          93%
Clock gates, lane and top              10, 0         19, 26
Cells, synthesis, top and lane         5,822, 7,458  5,904, 7,469
Routed wire, chip (um)                 1,284,693     1,336,033
Mutants, chip (all, control)           29, 19        28, 17
====================================== ============= =============

Each lane in the chip's workload
--------------------------------

Our own flat power analysis (``make power-inputs power-extract
power-activity flat-power POWER_RELEASE_BUILD=BUILD``, as in
runs/power_1.2.rst, on these layouts; the gate-level workload run passed the
bench) gives, in mW at the typical corner:

======================= ========= =========
Part                    1.2       2.0
======================= ========= =========
u_core.g_lane[0].u_lane 3.411     2.053
u_core.g_lane[1].u_lane 3.443     2.091
u_core.g_lane[2].u_lane 3.073     1.731
u_core.g_lane[3].u_lane 1.932     0.646
Top, pads included      17.863    14.265
Chip                    29.721    20.785
Lane alone on its run   5.882     4.411
======================= ========= =========

The same analysis reads its SRAMs' pin conditions as the sign-off does, so
its strip SRAM figure (0.117 mW for the top's SRAMs) carries the same
undercount.

The link reset race
-------------------

``make race-sweep`` on these layouts, with the scan input checks dropped
(run race_2.0_20261223_0342), finds no failing arrival at either corner::

    slow corner: 200 sweep steps from -72500 to -52600 ps, 80 locating and 0 bisection steps; 0 failing, 0 undecided
      no failing arrival
    fast corner: 200 sweep steps from -71500 to -51600 ps, 80 locating and 0 bisection steps; 0 failing, 0 undecided
      no failing arrival
    RACE PASS

Not run here: the hand-off and the board timing sheet, which belong to the
release run.
