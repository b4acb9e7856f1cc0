chip_04: the first make signoff from a clean checkout
=====================================================

Both levels were built from an empty build folder in a fresh clone of commit
8be72a4 (``make signoff CHIP_SIGNOFF_ARGS=--record``): the lane from RTL to
GDS and its whole sign-off (lane_08), then the chip from RTL to the final
database and its whole sign-off, then the project's own checks. The clone
stood where the sign-off finds no locked limits beside the project, so both
runs printed ``N/A lock``; the lock is compared in CI and in chip_05.

The lane's DEF and synthesised netlist came out byte for byte those of
lane_07, and its sign-off passed with the same figures::

    SIGNOFF PASS wic_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

The chip's sign-off found no GDS::

    ERROR drc          0 of 1 items passed, 16 s
            error run: files.gds: there is no file build/wic_chip/orfs/results/ihp-sg13g2/wic_chip/base/6_final.gds
    ERROR lvs          0 of 1 items passed, 16 s
    OPEN  routing      5 of 6 items passed, 193 s
            fail top_layer: 36 nets above Metal5: lnk_clk on TopMetal2 at 758.000 3325.000 um, ...
    PASS  slack        48 of 48 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 444 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wic_chip (not signed off): 26 passed; failed: drc, lvs; open: routing; ...

The cause was in the make file: the chip's sign-off rule named the GDS in a
variable that was set further down, so make saw no such prerequisite and
never streamed the GDS. The rule now stands after it (commit a825725). The
figures that this run recorded (setup +0.527 ns, hold +0.043 ns, 47.16 mW,
5,565 cells synthesised) are committed in runs/signoff.csv; drc and lvs
give none of them.

Every other check passed. Coverage at the chip: 99.60% of lines and 99.47%
of branches; mutants 93.3% (control 95.0%), with survivors 6, 11 and 90
(tb/README.rst). Cells at all levels: 33,645 (5,189 at the top and 7,114 in
each lane, buffers of synthesis aside).

The project's checks, run by make signoff after the sign-offs:

- pad ring: ``padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses``
- utilisation: ``as specified 53.1%``, ``flat 43.4%`` (core 2,669.76 x
  2,664.90 um)
- scan shift: four chains of 1,833, 1,837, 1,834 and 1,838 shifts, 0
  mismatches; chain lengths spread 0.3%
- four-state reset: ``XCHECK PASS`` on the RTL and on the netlist
- flat timing: ``flat: PASS`` in func and shift at the slow and fast
  corners; func slow setup +0.598 ns (strip read into lane 0), fast hold
  +0.076 ns (func) and +0.063 ns (shift)
- IR and current density: VDD 0.3125% and VSS 0.3256% of the supply, both
  levels added (limit 3%); grid current at most 0.683 of the LEF's limit
- signal layers: ``9435 signal nets on Metal1 to Metal5, 36 ports with bond
  pads on TopMetal2``
