chip_05: make signoff from a clean checkout, with the chip's GDS
================================================================

With the chip's sign-off rule after the GDS's, ``make signoff`` ran again
from an empty build folder in a fresh clone of commit fe4f1f5, this time
where the sign-off finds the locked limits beside the project, so both runs
compared the lock. The lane (lane_09) passed whole::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 470 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS wic_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The chip failed only the filler space rule, besides the pending top layer::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        48 of 48 items passed, 204 s
    OPEN  routing      5 of 6 items passed, 383 s
    PASS  mutants      2 of 2 items passed, 2489 s
    PASS  lvs          25 of 25 items passed, 3004 s
    FAIL  drc          3 of 7 items passed, 4979 s
            fail rule/M2Fil.b: 45 of 'Min. Metal2:filler space = 0.42' at (767.18, 1410.03) in wic_chip, ...
            fail rule/M3Fil.b: 13 of 'Min. Metal3:filler space = 0.42' at (2229.56, 623.54) in wic_chip, ...
            fail rule/M4Fil.b: 23 of 'Min. Metal4:filler space = 0.42' at (2217.04, 1518.65) in wic_chip, ...
            fail rule/M5Fil.b: 4 of 'Min. Metal5:filler space = 0.42' at (2919.37, 1394.53) in wic_chip, ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL wic_chip (not signed off): 29 passed; failed: drc; open: routing; not applicable: frozen, rebuilt, faults

The density over the lanes, which chip_02 failed in six windows, passed: the
2 um and 1 um fill squares raise the lowest 800 um window over the lanes
from 19.6% to 28.0% of Metal2. But those squares were placed with their grid
aligned to each part of the free area on its own, and where two parts met,
squares of the two grids came as close as 0.24 um. Each size now stands on
one grid across the die and keeps 0.5 um from every square placed before
it (commit f00b13c). A space check of the fill layers alone, which found
exactly the 45, 13, 23 and 4 markers above on this GDS, finds none on the
new one, and the lowest window over the lanes then holds 29.5% of Metal2.
The back-end deck found nothing else; the 910 Pad.fR markers where a bond
pad meets its I/O cell are noted and not counted, as the sign-off does for
the kit's pads.

LVS passed with the fill in place, and every other check passed as in
chip_04. A probe with a stricter copy of the kit's antenna deck, which
takes no antenna diode smaller than 0.16 um2 as protection, found no marker
on the chip's GDS, the lanes included.

The run also showed a fault in the make files: the chip's synthesis
settings were hashed into the lane's stamps whenever the lane was built for
the chip, so make rebuilt the lane inside the chip's step and both levels'
placements and the chip's tree again during the project checks. The rebuilt
files were byte for byte those that the sign-off had read (the chip's final
DEF and GDS and the lane's GDS and views kept their hashes in report.json),
so the results stand, but about 20 minutes were lost. The stamps' settings
are now private to each stamp (commit c8ed510).

The project's checks gave the same results as in chip_04: pad ring 0
misses, utilisation 53.1% and 43.4% flat, four scan chains with 0
mismatches, four-state check passing on RTL and netlists, flat timing
passing in both modes at both corners, VDD 0.31% and VSS 0.33% summed drop,
and 9,435 signal nets on Metal1 to Metal5.

======================== ============ ============ ============
Item                     chip_02      chip_04      chip_05
======================== ============ ============ ============
Metal density, M2 to M4  6 windows    not run      passed
Filler space             passed       not run      85 markers
LVS                      passed       not run      passed
Lock                     passed       N/A          passed
======================== ============ ============ ============
