chip_10: release 1.1's ECO, built and signed off in the working build
=====================================================================

Release 1.1 adds the tile check (specification, section 13) as an ECO on
release 1.0's routed chip (run chip_09). The ECO stage was written and run
in the working build, which held chip_09's layouts, from commit c6afb95 to
commit 12352f7. A whole sign-off of ``wic_chip_tile_crc`` ran once, on the
ECO at commit 2288936; the fixes after it were checked with sign-off runs of
the checks they touch and with the flat timing. The release run (chip_11)
then built the ECO at 12352f7 from a clean checkout.

The whole sign-off
------------------

On the ECO at 2288936 every check passed but the record, since
``runs/signoff.csv`` had no row for the new level yet::

    PASS  equiv        6 of 6 items passed, 174 s
    PASS  frozen       8 of 8 items passed, 303 s
    PASS  rtl          6 of 6 items passed, 381 s
    PASS  mutants      2 of 2 items passed, 2054 s
    PASS  lvs          25 of 25 items passed, 2397 s
    PASS  drc          3 of 3 items passed, 3797 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wic_chip_tile_crc: run once with --record, and commit it
    SIGNOFF FAIL wic_chip_tile_crc (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The figures were then written with ``--record`` on the checks that give
them (size, bench, placement, constraints, slack, power, routing), on the
ECO at 12352f7.

What the runs found
-------------------

Equivalence. The first version took any net of synthesis's name in
release 1.0's database as carrying synthesis's function. Repair had moved
an inverter across a gate behind the SPI read value, so ``_02870_`` had the
other polarity in the database, and the sign-off's equivalence check found
``u_core.u_spi_slave.read_hold[0]`` different from the patched RTL's
netlist. The nets that the new cones take now come with their proofs from
the database's own netlist (8d4f262); equiv and rtl pass.

The link's output flops. The gates that hold lnk_d's value were placed by
the CRC logic, 500 um from the flops at their pads, and loaded the
flop-to-pad nets; the flat timing's lnk_d setup fell from +0.780 to +0.488
ns. They now stand beside their flops (d911245), and the four nets are
218, 448, 158 and 94 um long against 214, 441, 156 and 97 um in release
1.0.

Resets. New flops took their reset from the root of their domain's reset
tree, whose driver pulled the CRC flops 400 um from the link's logic. Ten
lnk_clk leaves grew from about 80 um to a millimetre, and the routed wire
by 9 percent. Each new flop now takes the reset net of the nearest flop on
the same reset (4ed227b): the clock leaves grow by 3.3 mm in all.

Loads far from a start net's driver. The new grant flag's logic took a net
of the strip read select, driven by a NAND2, and loaded it with two gates
500 um away. Its wire grew from 137 to 1,227 um and its slew to 2 ns, and
the flat timing failed::

    flat: func   slow             chip                         setup   -0.187 FAIL  u_core.g_lane[3].u_lane/busy$_DFFE_PN0P_/Q -> u_core.u_strip_rd.grant_strip[6]$_DFFE_PN0P_/D

The sign-off, which times the lane by its Liberty and the top without
fill, read +0.404 ns. New gates more than 60 um from a start net's driver
now hang on a buffer beside the driver (95 such buffers, 12352f7), and the
flat timing passes every mode at both corners.

The ECO at 12352f7
------------------

The endpoint comparison found 141 changed endpoints: the D and reset pins
of 47 new flops, and 47 registers of release 1.0 whose logic changed.
Another 1,423 endpoints came out of synthesis with another structure and
the same function, proved by the solver. From the ECO's record
(``build/eco/tile_crc/layout/record.txt``):

============================================ =========
Figure                                       Count
============================================ =========
Cells of the new cones                       308
Nets of release 1.0 taken by the new cones   97
New flops, on nearby clock leaves            47
New leaf buffers                             2
Buffers beside start drivers                 95
Cells of old cones removed                   131
Repair buffers and delay cells               142
Spares (NAND2, NOR2, inverter, MUX2, buffer) 24, 24, 24, 12, 12
Fillers that new cells replace               916
Start cells with other inputs                47 endpoints, 8 scan
                                             links, 175 loads of
                                             buffered nets
Clock leaves joined                          21
Nets rerouted (record; sign-off 1,174)       1,160
============================================ =========

The sign-off's frozen comparison gives cells added 702, removed 131,
resized 0, moved 0 and nets rerouted 1,174, within the goals that the
record sets. No new flop or leaf buffer is on a net that leads to the
lnk_fclk pad: of the 27 nets that lead there in release 1.0, none is among
those that the ECO joined. The four chains hold 343, 313, 310 and 320 of
the top's flops, and no lockup latch was needed, since each new flop went
in beside a flop of its own clock branch.

========================================= ============= ===============
Figure                                    chip_09 (1.0)  ECO at 12352f7
========================================= ============= ===============
Setup, sign-off                           +0.470 ns     +0.345 ns
Hold, sign-off                            +0.055 ns     +0.047 ns
Setup, flat with fill (strip read lane 2) +0.341 ns     +0.246 ns
Hold, flat with fill, fast                +0.045 ns     +0.031 ns
lnk_d output setup, flat                  +0.780 ns     +0.738 ns
lnk_fclk in shift mode, flat              +1.088 ns     +1.081 ns
Cells, synthesis                          5,559         5,835
Cell area                                 150,479 um2   158,484 um2
Routed wire                               1,223,640 um  1,308,030 um
Power on the workload                     47.47 mW      47.74 mW
========================================= ============= ===============

The hot spot east of lane 2
---------------------------

The incremental routes ended without overflow, and the stage fails where
one does not. The incremental route left the channel east of lane 2 with
90 vertical wires across the row at y = 1,440 um between x = 2,887 and
2,923 um, against 85 in release 1.0. Routed again from scratch with release
1.0's settings (``make eco-congestion``), the tightest area of each layout
is the same 28.8 um square at (2,894, 1,426) um: 104% of what detailed
routing can fill in release 1.0 and 105% after the ECO. So the hot spot is
a point worse, and stays open in ``signoff/pending``. Anchoring the new
cones at the old cones' places made it 108%, and a placement blockage over
the channel 105%; neither is kept. Detailed routing ends with no marker.

Not checked or still open
-------------------------

* The hot spot above.
* The patched bench's run lastnibble fails by design review case R7 and is
  listed in ``signoff/pending``.
* The strip read of lanes 2 and 3 lost 0.095 ns in the flat timing, and
  the fast hold of a scan link 0.014 ns; both pass.
