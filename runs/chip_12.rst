chip_12: the release run of the fixed ECO, signed off and superseded
======================================================================

The release run of the ECO with the clock fanout fixed was made at commit
11d8759. From a fresh clone of it with an empty build folder, ``make
signoff`` ran with both sign-offs as release runs (``LANE_SIGNOFF_ARGS=--release
ECO_SIGNOFF_ARGS=--release``), from 05:40 UTC on 2026-12-22, and took 96
minutes, 65 of them in DRC (3,926 s). It built the lane and signed it off
(lane_14), rebuilt release 1.0's chip as the ECO's start, ran the ECO, its
GDS, the frozen list's comparison and the sign-off of ``wic_chip_tile_crc``,
and then every project check::

    SIGNOFF PASS wic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    eco-start-check: the ECO starts from release 1.0's final DEF
    PASS  frozen       8 of 8 items passed, 222 s
    PASS  lvs          25 of 25 items passed, 2364 s
    PASS  drc          3 of 3 items passed, 3926 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wic_chip_tile_crc: 32 passed; not applicable: rebuilt, faults
    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.3%
    utilisation: flat 43.6%
    chain 0: length 1867, 5633 shifts, first one out after 1867, 0 mismatches
    chain 1: length 1840, 5633 shifts, first one out after 1840, 0 mismatches
    chain 2: length 1834, 5633 shifts, first one out after 1834, 0 mismatches
    chain 3: length 1848, 5633 shifts, first one out after 1848, 0 mismatches
    scan-capture PASS at slow fast (build/eco/tile_crc/checks/capture)
    XCHECK PASS (build/eco/tile_crc/checks/xcheck/netlist.log)
    flat: func   slow             chip                         setup    0.242 PASS
    flat: func   fast             chip                         hold     0.030 PASS
    flat-timing PASS
    ir-em: VDD: top 3.462 mV at u_core.g_lane[2].u_lane plus lane 0.352 mV = 0.3178 % (at most 3 %) PASS
    ir-em: VSS: top 3.561 mV at u_core.g_lane[2].u_lane plus lane 0.412 mV = 0.3311 % (at most 3 %) PASS
    signal layers: 9825 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    make signoff: every step ended without error

Its sign-off figures equal those that runs/signoff.csv held for the fixed
ECO: setup +0.338 ns and hold +0.047 ns in the sign-off, 704 cells added
(108 of them spares), 131 removed, none moved or resized, 1,175 nets
rerouted, 1,308,245 um of routed wire.

So the ECO of commit 11d8759 was signed off as release 1.1 would be, and no
hand-off was taken from it: while it ran, the two items that it left open
were closed in the RTL and in the ECO, and release 1.1 was made again from
a later commit (runs/chip_13.rst). What chip_12 left open:

* Design review case R7: the patched bench's run lastnibble, outside the
  sign-off's list, lost tile 18 to a link reset at a trailer's last nibble.
* The hot spot east of lane 2: 105% of what detailed routing can fill when
  routed again from scratch, against 104% in release 1.0; 88 routed nets
  across y = 1,440 um between x = 2,887 and 2,923 um against 83
  (``scripts/wires_across.py`` on the two final DEFs).
* The strip read of lanes 2 and 3, flat: +0.242 and +0.262 ns, against
  +0.341 and +0.362 ns in release 1.0; lnk_d's output setup +0.739 ns
  against +0.780 ns.
