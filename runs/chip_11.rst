chip_11: the release run of release 1.1, failed on one clock net's fanout
=========================================================================

The release run of release 1.1 was made at commit 12352f7. From a fresh
clone of it with an empty build folder, ``make signoff`` ran with both
sign-offs as release runs (``LANE_SIGNOFF_ARGS=--release
ECO_SIGNOFF_ARGS=--release``), from 03:00 UTC on 2026-12-22, and took 98 minutes. The chip's
sign-off took 73 of them, most of it in DRC (4,172 s). It built the lane
and signed it off (lane_13), rebuilt release 1.0's chip as the ECO's start,
ran the ECO, its GDS, the frozen list's comparison and the sign-off of
``wic_chip_tile_crc``, and then every project check on release 1.1's chip.

Release 1.0's chip came out as released::

    eco-start-check: the ECO starts from release 1.0's final DEF

and the ECO wrote the record that the committed frozen list was made from
(``make eco-frozen-check`` passed). Its final DEF equals, byte for byte, the
one of the working build at the same commit (runs/chip_10.rst), so the
ECO's figures there are chip_11's.

The lane (lane_13)::

    SIGNOFF PASS wic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1's chip failed on one item, the fanout of one clock buffer,
at every mode and corner::

    FAIL  electrical   19 of 28 items passed, 175 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_4_3__f__00546_/X 9 (at most 8)
    PASS  frozen       8 of 8 items passed, 249 s
    PASS  lvs          25 of 25 items passed, 2477 s
    PASS  drc          3 of 3 items passed, 4172 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL wic_chip_tile_crc (not signed off): 31 passed; failed: electrical; not applicable: rebuilt, faults

So release 1.1 is not signed off, and no hand-off was taken.

Cause and fix
-------------

Where the lnk_clk leaves near the CRC flops were full, the ECO hung two new
leaf buffers on the parent net of the nearest leaf, clknet_4_3__f__00546_,
which already drove seven. The ECO counted the fanout of the leaves it
joined, not that of the parent it loaded. chip_10's sign-off had passed
because its new leaf buffers hung on another parent, with room for them.

The ECO now hangs a new leaf buffer only on the parent of the nearest leaf
whose parent has room under the fanout of 8 and leads to no lnk_fclk pad.
On the working build at the fixed commit the two new buffers hang on
clknet_4_3__f__00546_ and clknet_4_2__f__00546_, and the sign-off's checks
of that layout pass::

    PASS  structure    7 of 7 items passed, 8 s
    PASS  crossings    11 of 11 items passed, 15 s
    PASS  equiv        6 of 6 items passed, 26 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  frozen       8 of 8 items passed, 37 s
    PASS  electrical   28 of 28 items passed, 39 s
    PASS  slack        72 of 72 items passed, 39 s
    PASS  rtl          6 of 6 items passed, 40 s
    PASS  clocks       21 of 21 items passed, 57 s

A second run of the checks that need no GDS passed too: lock, size,
design, antenna, grid, parasitics, corners, macros, bench, power, routing,
gatesim, constrained, sdc, exceptions, levels and record (its goals need
the figures of the first run's checks). Coverage and mutants judge the RTL,
which the fix does not touch. With the fixed layout's GDS, LVS and IR
pass too::

    PASS  ir           2 of 2 items passed, 1311 s
    PASS  lvs          25 of 25 items passed, 1667 s

DRC has not been run on the fixed layout. Its figures are written to
runs/signoff.csv. The whole sign-off and the release run of the fixed ECO
are still to be made.

The project checks
------------------

Every project check passed on the failed run's layout::

    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.3%
    utilisation: flat 43.6%
    chain 0: length 1867, 5633 shifts, first one out after 1867, 0 mismatches
    chain 1: length 1840, 5633 shifts, first one out after 1840, 0 mismatches
    chain 2: length 1834, 5633 shifts, first one out after 1834, 0 mismatches
    chain 3: length 1848, 5633 shifts, first one out after 1848, 0 mismatches
    SCAN PASS (build/eco/tile_crc/checks/chip/scan_shift.log)
    capture: survey of 48 patterns changes a source of 89 of 92 crossing flops; patterns 12 47 45 26 5 11 reach 88
    scan-capture PASS at slow fast (build/eco/tile_crc/checks/capture)
    XCHECK PASS (build/eco/tile_crc/checks/xcheck/netlist.log)
    flat: func   slow             chip                         setup    0.246 PASS
    flat: shift  slow             chip                         setup    1.081 PASS  sys_clk -> lnk_fclk
    flat-timing PASS
    ir-em: VDD: top 3.462 mV at u_core.g_lane[2].u_lane plus lane 0.352 mV = 0.3178 % (at most 3 %) PASS
    ir-em: VSS: top 3.561 mV at u_core.g_lane[2].u_lane plus lane 0.412 mV = 0.3311 % (at most 3 %) PASS
    signal layers: 9823 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    make signoff: failed: eco-signoff

The chains are 1,834 to 1,867 long, 1.8% apart. The flat timing's worst
hold is +0.031 ns at the fast corner, on a scan link into the strip read
select. The fixed ECO moves two leaf buffers' parents and none of these
checks has been run on it yet.
