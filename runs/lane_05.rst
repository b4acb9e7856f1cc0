lane_05: the lane on its 468.72 um outline
==========================================

Once the lane's RTL came to 7,458 cells, the outline went back from 590 to
468.72 um (116 rows), and the lane was built again from the floorplan to GDS
with ``make lane-signoff`` and signed off with ``--record``. The verdict is::

    SIGNOFF PASS wic_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The tree's skew bound held at the higher density: skew was 183 ps at the tree
step and 158 ps at sign-off. Global routing used 24% of the derated tracks and
ended with no overflow, the tightest gcells at 86% of what detailed routing
can fill. Repair on the global routes added 34 buffers and 9 hold buffers.
Detailed routing left no marker; 13 antenna violations on the global routes
were mended with 12 jumpers and 4 diodes, and 3 more diodes after detailed
routing.

The worst setup paths run from the strip data pins into the load's capture
flops, through the input buffer alone::

    10.60   11.59 v input external delay
     0.10   11.70 v input400/X (sg13g2_buf_1)
     0.00   11.70 v u_load.capture[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    ...
     0.91   12.67   clock network delay (propagated)
    -0.33   11.99   library setup time
     0.29   slack (MET)

============================== ============ ============
Figure                         lane_04      lane_05
============================== ============ ============
Die                            810 x 590    810 x 469 um
Utilisation (cells and SRAM)   --           81.3%
Setup slack, slow corner       +0.255 ns    +0.295 ns
Hold slack, fast corner        +0.071 ns    +0.061 ns
Clock skew                     --           158 ps
Wire length                    405,190 um   407,851 um
Router and DRC markers         0            0
Static drop                    --           0.03%
Power                          6.96 mW      7.12 mW
============================== ============ ============

Each of the 64 read data pins of the tile SRAM carries a max_capacitance of
6.4e-14 in a library whose unit is the picofarad, a limit no load can meet.
Repair therefore puts a buf_1 behind every pin (34 of them at global route in
this run). Sign-off's electrical check passes these pins, and the read paths
have slack, so the buffers were left.

The same layout was then signed off with ``--release`` (lane_06), which
admits no open item and compares the figures with ``runs/signoff.csv``::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS wic_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

No check of the lane fails, so the pending list holds no row for it. The
mutant draw keeps four survivors (a never-reset chunk register and its valid
flag in the coder, bit 13 of the significance unit's parent OR, and a stuck
flush condition in the packer) within the bars of 26 in 30 and 14 in 20.
