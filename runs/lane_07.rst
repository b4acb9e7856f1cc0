lane_07: the lane signed off with its final tests
=================================================

After the mutant survivors got their tests (case lane_bounds grew to 74 tiles,
and lane_drain and the drain run were added), the chip's first rebuild ran
the lane's flow again from the floorplan; its GDS came out unchanged from
lane_05. The lane was signed off again at commit d99a9ac with
``make lane-signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 70 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  crossings    2 of 2 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 202 s
    PASS  electrical   19 of 19 items passed, 202 s
    PASS  corners      12 of 12 items passed, 203 s
    PASS  slack        42 of 42 items passed, 203 s
    PASS  routing      6 of 6 items passed, 258 s
    PASS  bench        9 of 9 items passed, 258 s
    PASS  macros       7 of 7 items passed, 276 s
    PASS  lvs          10 of 10 items passed, 276 s
    PASS  exceptions   3 of 3 items passed, 338 s
    PASS  constrained  19 of 19 items passed, 338 s
    PASS  clocks       10 of 10 items passed, 338 s
    PASS  sdc          20 of 20 items passed, 339 s
    PASS  coverage     3 of 3 items passed, 339 s
    PASS  rtl          6 of 6 items passed, 516 s
    PASS  power        3 of 3 items passed, 631 s
    PASS  ir           2 of 2 items passed, 664 s
    PASS  gatesim      12 of 12 items passed, 668 s
    PASS  drc          3 of 3 items passed, 675 s
    PASS  mutants      2 of 2 items passed, 736 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS wic_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Mutants caught 28 of 30 over all modules and 20 of 20 in control logic
(93.3% and 100%) in this run. Lines and branches are covered to 99.7% and 99.6%.

=============================== =========
Figure                          lane_07
=============================== =========
Setup slack, slow corner        +0.295 ns
Hold slack, fast corner         +0.061 ns
Clock skew                      158 ps
Cells (synthesised)             7,458
Cell area                       161,890 um2
Utilisation (cells and SRAM)    81.3%
Power, workload at 85 MHz       7.12 mW
Static drop, worst rail         0.034%
Router and DRC markers          0
=============================== =========
