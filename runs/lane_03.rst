lane_03: first route and sign-off of the lane
=============================================

The lane was routed for the first time on the 590 um outline: global routes
with repair, detailed routes, fillers, extraction and GDS (``make lane-gds``),
then the whole sign-off. Global routing used the layer adjustments of
``flow/wic_lane/fastroute.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above),
which left 19% of the derated tracks in use and no overflow after the first
extra round. On the first global route, repair added 47 buffers and 7 hold
buffers, and the antenna check found nothing there. Detailed routing ended
with no marker after six rounds; 13 antenna violations were then mended with
17 jumpers and a diode.

Sign-off failed on five checks::

    FAIL  equiv   fail registers: 269 of 1518 registers' next states differ from the synthesised netlist
                  note: 12 registers of the synthesised netlist have no partner: u_coder.a_3, u_coder.d_3, ...
    FAIL  rtl     fail registers: 1043 of 1485 registers' next states differ from the RTL
    ERROR coverage  run test=basic of wic_lane_tb does not pass: BENCH FAIL at cycle 1017 (12035.572 ns)
    ERROR mutants   with no mutant on, run test=basic of wic_lane_tb does not pass on the RTL as Yosys reads it
    ERROR record    runs/signoff.csv has no row for wic_lane

The RTL was being changed while the run was made. The DEF and GDS came from
one build and the synthesized netlist from a later one, which a separate
``make lane-route-reports`` had started after the RTL changed, so equiv
compared two different netlists. coverage, mutants and rtl read the RTL as it
stood during the run, which was between two edits. Neither is a fault of the
layout.

The sign-off is now started by ``make lane-signoff``, which brings the DEF,
the GDS and the synthesized netlist up to date in one make call before the
run. Rebuilt that way on the same outline (lane_04), every check passed
except record, which needs a first ``--record`` run.

================ ============ ============
Figure           lane_03      lane_04
================ ============ ============
Setup slack      +0.251 ns    +0.255 ns
Hold slack       +0.070 ns    +0.071 ns
Router markers   0            0
DRC markers      0            0
Checks failed    5            1 (record)
================ ============ ============
