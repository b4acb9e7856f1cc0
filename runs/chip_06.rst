chip_06: the chip's whole sign-off with the mended fill
=======================================================

The clean build of chip_05 was brought to commit f00b13c, whose only changes
to the chip's inputs are the fill step and the bench's new stall run. The
GDS was made again from chip_05's routed database by the fill step's own
command (flow/wic_chip/seal_fill.py, as make runs it), and the chip was
signed off whole with ``signoff run signoff/wic_chip.toml -j 8`` (make was
not called, since its stamps changed form at c8ed510 and would have rebuilt
the layouts). The final DEF, netlist and lane views are chip_05's, byte for
byte.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 215 s
    PASS  slack        48 of 48 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 360 s
    OPEN  routing      5 of 6 items passed, 456 s
            fail top_layer: 36 nets above Metal5: lnk_clk on TopMetal2 at 758.000 3325.000 um, ... [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 597 s
    PASS  ir           2 of 2 items passed, 2425 s
    PASS  mutants      2 of 2 items passed, 2555 s
            note: survivor 11 (all): rtl/spi_slave.sv:150: u_core.u_spi_slave.read_hold is never reset
            note: survivor 90 (control): rtl/lib/wic_rst_sync.sv:14: u_core.u_clkrst.u_lnk_rst_sync.stage1 is never reset
    PASS  lvs          25 of 25 items passed, 3041 s
    PASS  drc          3 of 3 items passed, 4962 s
            note: not counted: 910 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN wic_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults

The figures equal chip_05's: setup +0.527 ns (func, slow corner), hold
+0.043 ns, 47.16 mW, 5,565 cells synthesised and 33,645 at all levels,
coverage 99.60% of lines and 99.47% of branches, mutants 96.7% (control
95.0%). The stall run kills the mutant that chip_05 left at lane 2's
payload FIFO.

The deck's own reports also hold markers inside the lanes, which the
sign-off takes as black boxes and leaves out of the count: 13 Metal2 width
and 31 Metal2 space markers of 0.005 um edges, and 878 minimum-area
markers on Metal2 to Metal5 (chip_05 had 226 of the latter and none of the
former). The lane's own DRC passes (lane_09). Their cause has not been
traced.

============================= ============ ============
Item                          chip_05      chip_06
============================= ============ ============
Filler space (M2 to M5)       85 markers   0
Metal density over the lanes  passed       passed
LVS                           passed       passed
Verdict                       FAIL         OPEN
============================= ============ ============
