chip_01: the first chip placement
=================================

The chip was synthesised with the lanes as macros (5,624 cells, 1,239
flops at the top) and taken through floorplan, placement and the clock tree
on the 3.37 mm die of the first plan. The lanes were an early abstract of the
lane, 810.24 x 420 um, taken from the lane's placement before its RTL was
final, so this run judges the floorplan and the strip read, not the final
lane.

With ideal clocks the strip read missed by about a third of a nanosecond at
every lane. The path is the SRAM's read, the buffer and bank muxes, and about
2.6 mm of buffered wire to the lane's pin::

     9.37    9.37 v u_strip_p1b0.u_macro/A_DOUT[57]
     0.14    9.52 ^ _05104_/Y (sg13g2_a22oi_1)
     ...
    11.146          arrival at u_core.g_lane[0].u_lane
    -0.345          slack (VIOLATED)

Once the tree was built, the lanes' clock pins arrived about 0.34 ns after
the strip SRAMs' clock pins, which is the useful skew that the specification
plans for the strip read, and every lane met it.

=================================== ============ =============
Figure, slow corner                 Placement    Clock tree
=================================== ============ =============
Worst setup slack                   -0.509 ns    +0.509 ns
Strip read, lanes 0 to 3            -0.345,      +0.590,
                                    -0.292,      +0.509,
                                    -0.329,      +0.615,
                                    -0.351 ns    +0.541 ns
Worst hold slack (slow / fast)      -0.608 /     +0.135 /
                                    -0.338 ns    +0.100 ns
=================================== ============ =============

The worst setup miss at placement (-0.509 ns) ran from sys_rst_n through the
reset synchroniser's test-mode select, which synthesis had built from gates
with a consensus term. That left a path from the pad to every flop's reset in
functional mode and also failed the crossing check. The select is now one
mux cell (rtl/lib/wic_rst_sync.sv).

Utilisation as the specification counts it was 53.2% on this die, and 44.8%
flat. Both figures used the 420 um lane; with the final 468.72 um lane the
specification derives a 3.43 mm die for 53%.
