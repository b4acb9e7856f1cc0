Layout runs
===========

Every layout run of a level gets a row here, numbered per level. The chip's
rows give the func setup slack and the worst hold over both modes; chip_02's
hold miss is in the shift mode. A run that
decided something also has a record of its own (``lane_NN.rst``) with the
paths or report lines behind the decision. Slack is the worst over the modes
and corners that the run reached: setup at the slow corner and hold at the
fast one. Up to the clock tree the slack is the flow's estimate on placement
wires; from routing on it is sign-off's, on extracted wires. Overflow is that
of the final global route in tracks, DRC the markers left by the router's
checker and the kit's deck, and area the standard cells' area without the
SRAM. The overflow of 2 given for chip_04 to chip_06 is the count that the
global router printed after an intermediate round; each of those routes
ended with none (runs/chip_07.rst).

``runs/signoff.csv`` holds the figures of the last run written with
``signoff run ... --record``; the ``record`` check compares later runs
against it.

======== ======= ================= ======== ======= ======== ======== ===== =========== =============
Level    Run     Stage reached     WNS, ns  TNS, ns Hold, ns Overflow DRC   Area, um2   Sign-off
======== ======= ================= ======== ======= ======== ======== ===== =========== =============
wic_lane lane_01 clock tree        +0.24    0       +0.10    --       --    157,400     --
wic_lane lane_02 clock tree        +0.26    0       +0.10    --       --    --          --
wic_lane lane_03 GDS, 590 um       +0.251   0       +0.070   0        0     163,100     FAIL
wic_lane lane_04 GDS, 590 um       +0.255   0       +0.071   0        0     161,000     FAIL (record)
wic_lane lane_05 GDS, 468.72 um    +0.295   0       +0.061   0        0     161,890     PASS
wic_lane lane_06 GDS, 468.72 um    +0.295   0       +0.061   0        0     161,890     PASS, release
wic_lane lane_07 GDS, 468.72 um    +0.295   0       +0.061   0        0     161,890     PASS
wic_chip chip_01 clock tree, 3.37  +0.509   0       +0.100   --       --    --          --
wic_chip chip_02 GDS, 3.43 mm      +0.499   0       -2.477   1        0     --          FAIL
wic_chip chip_03 GDS, 3.43 mm      +0.527   0       +0.043   1        0     --          parts pass
wic_lane lane_08 GDS, clean        +0.295   0       +0.061   0        0     161,890     PASS
wic_chip chip_04 routed, clean     +0.527   0       +0.043   2        --    152,518     FAIL (no GDS)
wic_lane lane_09 GDS, clean        +0.295   0       +0.061   0        0     161,890     PASS
wic_chip chip_05 GDS, clean        +0.527   0       +0.043   2        85    152,518     FAIL (fill space)
wic_chip chip_06 GDS, new fill     +0.527   0       +0.043   2        0     152,518     OPEN (tool row)
wic_lane lane_10 GDS, as lane_09   +0.295   0       +0.061   0        0     161,890     PASS
wic_chip chip_07 GDS, closure      +0.470   0       +0.055   0        0     150,479     PASS
wic_lane lane_11 GDS, clean        +0.295   0       +0.061   0        0     161,890     PASS
wic_chip chip_08 GDS, clean        +0.470   0       +0.055   0        0     150,479     PASS
wic_lane lane_12 GDS, release 1.0  +0.295   0       +0.061   0        0     161,890     PASS, release
wic_chip chip_09 GDS, release 1.0  +0.470   0       +0.055   0        0     150,479     PASS, release
wic_chip chip_10 GDS, ECO 1.1      +0.345   0       +0.047   0        0     158,484     FAIL (record)
wic_lane lane_13 GDS, release 1.1  +0.295   0       +0.061   0        0     161,890     PASS, release
wic_chip chip_11 GDS, release 1.1  +0.345   0       +0.047   0        0     158,484     FAIL (fanout)
wic_lane lane_14 GDS, release 1.1  +0.295   0       +0.061   0        0     161,890     PASS, release
wic_chip chip_12 GDS, release 1.1  +0.338   0       +0.047   0        0     158,508     PASS, superseded
wic_lane lane_15 GDS, release 1.1  +0.295   0       +0.061   0        0     161,890     PASS, release
wic_chip chip_13 GDS, release 1.1  +0.465   0       +0.056   0        0     158,063     PASS, release
wic_chip chip_14 GDS, ECO 1.2      +0.465   0       +0.056   0        --    158,063     partial, passed
wic_lane lane_16 GDS, release 1.2  +0.295   0       +0.061   0        0     161,890     PASS, release
wic_chip chip_15 GDS, release 1.2  +0.465   0       +0.056   0        0     158,063     PASS, release
wic_lane lane_17 GDS, release 2.0  +0.258   0       +0.070   0        0     162,859     PASS
wic_chip chip_16 GDS, release 2.0  +0.605   0       +0.076   0        0     162,414     FAIL (goals)
wic_lane lane_18 GDS, release 2.0  +0.258   0       +0.070   0        0     162,859     PASS, release
wic_chip chip_17 GDS, release 2.0  +0.605   0       +0.076   0        0     162,414     PASS, release
wic_lane lane_19 GDS, 3.0 benches  +0.258   0       +0.070   0        0     162,859     PASS
wic_chip chip_18 GDS, 3.0 benches  +0.605   0       +0.076   0        0     162,414     PASS
wic_lane lane_20 GDS, 3.0 benches  +0.258   0       +0.070   0        0     162,859     PASS
wic_chip chip_19 GDS, 3.0 benches  +0.605   0       +0.076   0        0     162,414     PASS
wic_lane lane_21 GDS, error pin    +0.258   0       +0.070   0        0     162,859     PASS
wic_chip chip_20 GDS, error pin    +0.135   0       +0.024   0        0     163,580     FAIL (antenna)
wic_lane lane_22 GDS, release 2.1  +0.258   0       +0.070   0        0     162,859     PASS
wic_chip chip_21 GDS, release 2.1  +0.147   0       +0.030   0        0     165,227     PASS
wic_lane lane_23 GDS, release 2.1  +0.258   0       +0.070   0        0     162,859     PASS, release
wic_chip chip_22 GDS, release 2.1  +0.147   0       +0.030   0        0     165,227     PASS, release
wic_lane lane_24 GDS, as lane_22   +0.258   0       +0.070   0        0     162,859     PASS
wic_chip chip_23 GDS, TM2 ring     +0.147   0       +0.030   0        0     165,227     PASS
wic_lane lane_25 GDS, release 2.2  +0.258   0       +0.070   0        0     162,859     PASS, release
wic_chip chip_24 GDS, release 2.2  +0.147   0       +0.030   0        0     165,227     PASS, release
======== ======= ================= ======== ======= ======== ======== ===== =========== =============

lane_19 and chip_18, and lane_20 and chip_19, are release 2.0's layouts,
built again from its RTL at main and signed off with the 100 MHz speed
grade's benches and cases at 85 MHz (runs/chip_18.rst, runs/chip_19.rst);
chip_19's case stall differs in one tile. runs/window_2.0.rst times release 2.0's routed
layouts at 10.0 ns; it is a measurement, not a layout run.

lane_21 and chip_20 laid out the error pin's mend (release 2.1's RTL) from
RTL; the chip failed the antenna check and the project's scan capture check
(runs/chip_20.rst). lane_22 and chip_21 are release 2.1's layouts with both
fixed, recorded (runs/chip_21.rst), and lane_23 and chip_22 the same
layouts in release 2.1's release run (runs/chip_22.rst). lane_24 and
chip_23 are release 2.2's layouts, with the supply ring's TopMetal2 lines 5
um apart, recorded (runs/chip_23.rst), and lane_25 and chip_24 the same
layouts in release 2.2's release run (runs/chip_24.rst). Their rows give
the worst setup and hold over the modes, as chip_16's to chip_19's do.
