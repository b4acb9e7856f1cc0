chip_07: scan capture mode, planned strip skew, ports on Metal5 and fill in the timing
=======================================================================================

This run took the chip through a new layout with the changes below, in a
working copy at commit 02da54b with the build of chip_05 as its start. The
lane was laid out again and came out byte for byte as lane_09 (its GDS and
final DEF kept the hashes that lane_09's sign-off recorded), and its whole
sign-off passed again with the new outline goal (lane_10). The chip was laid
out again from the floorplan, signed off whole with ``--record`` and put
through every project check. It served as the rehearsal of the closing
``make signoff`` (chip_08), and ``runs/signoff.csv`` holds its figures.

Both levels passed whole::

    PASS  routing      6 of 6 items passed, 896 s
    PASS  mutants      2 of 2 items passed, 1831 s
    PASS  lvs          25 of 25 items passed, 2125 s
    PASS  drc          3 of 3 items passed, 3324 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wic_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

    SIGNOFF PASS wic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip's functional setup is +0.470 ns at the slow corner (the strip read
into lane 3) and its worst hold +0.055 ns at the fast corner in every mode
(a scan hop in the strip reader). Every project check of ``make signoff``
passed on this layout: the pad ring with 0 misses and every bond pad at its
listed centre, utilisation 53.0% (43.3% flat), four chains of 1,833 to
1,838 shifts with 0 mismatches, the scan capture cycle at both corners, the
four-state check, flat timing with fill in all three modes, and 9,348
signal nets on Metal1 to Metal5 with the 36 signal ports on Metal5.

Scan capture mode
-----------------

Between shifts the tester pulses sys_clk with test_mode high and scan_en
low. All four domains then run on sys_clk through their own clock muxes and
branches, so the functional crossings (Gray counts into their first
synchroniser stage, toggles, held data) are paths of one clock. The chip's
sign-off, constraints (constraints/wic_chip_capture.sdc) and flat timing
gained the mode ``capture``. On chip_06's layout the mode passed by chance:
hold +0.043 ns at the fast corner on the pixel FIFO's overflow
acknowledgement, while the tree of that layout read -0.114 ns before
routing (rd_gray[1] into u_sync_rd_ptr.stage1[1]), since the flow never saw
those paths. The layout flow now repairs hold in capture mode after the
tree, with the scenes of both modes loaded so that no functional setup is
spent; 5 misses took 10 hold buffers. Leaving test_mode free in the
layout's constraints instead was tried and dropped: it timed the SPI and
link ports against sys_clk through the muxes and failed 48 setup endpoints
by up to 49 ns, paths that no mode has.

================================ ============== ==============
Capture mode, worst slack (ns)   slow corner    fast corner
================================ ============== ==============
setup, after the tree            +0.864         +5.460
hold, after the tree             +0.306         +0.105
setup, sign-off                  +1.076         +5.684
hold, sign-off                   +0.194         +0.055
setup, flat with fill            +0.239         +5.486
hold, flat with fill             +0.188         +0.045
================================ ============== ==============

The slow corner's capture setup is the forwarded clock at the lnk_fclk pad
against the tester's strobe 10 ns before the next edge, the same path as in
shift mode. The fast corner's hold is a scan hop that every mode shares.
The flat timing reads that forwarded clock 0.84 ns later than the sign-off
(28.56 against 27.72 ns). Its extraction now counts each signal port's
70 um square on Metal5 as metal of the port's net, which slows the edge
from the board's driver (an sg13g2_buf_4 in the constraints) into the
sys_clk pad, 0.671 and 1.210 ns against 0.246 and 0.822 ns; the sign-off's
extraction leaves the port shape out.

``make scan-capture`` loads the four chains of the routed chip, gives one
capture pulse and unloads them, in zero delay and with SDF delays written
from both levels' routed databases at the slow and the fast corner. Its
first run failed at the slow corner with three recovery violations on the
pixel port's falling-edge flops (u_pix_rx.high_bits[0], [1] and [5], 0.29 ns
against 0.317 ns). The bench had released sys_rst_n at a falling edge of
sys_clk, 20 ns after a rising edge, where the tester changes its inputs 5
to 10 ns after one (interface document, "Test timing"). The bench now
releases it 5 ns after a rising edge (commit 1b7fbf8), and both corners
then equalled the zero-delay run with no timing check violated.

That run also counted five crossing flops fewer than on chip_06's layout.
The scan scripts' latch pattern matched the kit's delay cells, so a flop's
input cone stopped at the hold buffers that the capture repair had put in
front of the pixel FIFO's four read-pointer synchroniser stages, and at one
held SPI read bit. With the pattern mended (commit eb380b3) the check finds
91 crossing flops, the source of each changed by one of eight patterns, and
passes at both corners: 0 of the unloaded bits differ, all 41,741 cells are
annotated, and no timing check is violated. ``make scan-shift`` still
passes on the four chains with 0 mismatches.

Markers inside the lanes in the chip's deck
-------------------------------------------

chip_06's deck reported 13 Metal2 width, 31 Metal2 space and 878 minimum-area
markers inside the lanes, which the sign-off leaves out because it takes
the lanes as black boxes. They are not in the GDS. With the lanes as black
boxes the sign-off checks a layout of its own (drc/checked.gds) in which a
lane keeps only the shapes that lie within about 3 um of the top's own
Metal2, whole shapes, and loses the rest: lane 0 keeps 33,633 of its
43,724 um2 of Metal2 and no pin shapes. A via pad can then stand without its
wire, or the router's 5 nm patch on a wire without the via pads round it.
Two examples, in the lane's own coordinates:

- M2.a at (300.375, 77.425), in all four lanes: the lane's 0.005 x 0.13 um
  patch lies inside merged Metal2 with the pads of a Via1 and a Via2; in
  checked.gds both pads are gone and the patch sticks out as a 5 nm tab.
- M2.d at (398.775, 342.155), lane 2: a stacked via with a 0.2 x 0.52 um
  stub in the GDS; checked.gds keeps only the 0.21 x 0.29 um pad
  (0.061 um2, below the 0.144 um2 minimum).

The 2 um and 1 um fill squares over the lanes brought more of each lane
within reach of a top shape, which raised the minimum-area count from 226
(chip_05) to 878. The kit's back-end deck and its maximal deck, run on each
lane with 10 um round it cut from chip_06's GDS with nothing taken as a
black box, report no width, space or minimum-area marker in any of the four
lanes, against 5, 10 and 229 on the same window of lane 0 cut from
checked.gds. The same back-end run on this run's GDS found none either;
inside each lane it reports only the 1,024 off-grid Metal1 pins of the
kit's SRAM cell, which the lane's own sign-off takes as a black box. A
window with a lone 0.3 um square, two bars 0.1 um apart and a 0.15 um bar
added gave M2.d 1, M2.a 2 and M2.b 8, so the zero counts are real.

Ports on the bond pads' Metal5
------------------------------

The routing check's locked top layer, Metal5, counts ports, as its help
states. The pending row's reason, that the check counted a port's pin
shape, therefore described documented behaviour. The kit's bond pad carries
its pin on Metal2 through TopMetal2, one 70 um square on each, joined by a
full via stack, so the 36 signal ports are now drawn on the bond pad's
Metal5, with the same square and centre. The bond wire still lands on the
cell's TopMetal2. The 28 supply ports stay on TopMetal2, which the limits
allow (top_supply_layer). Routing passes 6 of 6 with no net above Metal5,
LVS compares the 40 ports with no fault, the pad ring check holds every
bond pad to its centre in the pad list, and the GDS carries a Metal5 label
at the centre of each signal bond pad. The pending list is empty.

Metal fill in the timing
------------------------

The fill squares are listed from the GDS (``make chip-fill-list``) and
loaded as fill shapes into both levels' routed databases before the flat
timing's extraction, each lane instance with the fill above it. The
router's extraction counts them as grounded metal, the pessimistic end. The
sign-off's own extraction ignores fill shapes, and a special net in the DEF
would add a net that neither the netlist nor the GDS has, so the sign-off's
slack stays without fill and ``make flat-timing`` carries it. On chip_06's
layout the fill added 7.6% to the top's wire capacitance and 5.0% to each
lane's, and took the worst functional setup from +0.598 to +0.575 ns. On
this run's layout:

============================= ============ ============ ============ ============
Flat timing with fill (ns)    setup slow   hold slow    setup fast   hold fast
============================= ============ ============ ============ ============
func                          +0.341       +0.265       +4.774       +0.045
shift                         +0.239       +0.188       +5.486       +0.045
capture                       +0.239       +0.188       +5.486       +0.045
strip read, lane 0            +0.913       +7.516       +7.611       +2.721
strip read, lane 1            +1.080       +7.337       +7.678       +2.650
strip read, lane 2            +0.341       +7.497       +7.453       +2.696
strip read, lane 3            +0.362       +7.471       +7.430       +2.718
lnk_d to lnk_fclk             +0.783       +6.384       +6.940       +1.205
lnk_valid to lnk_fclk         +1.098       +6.226       +7.086       +1.183
============================= ============ ============ ============ ============

Without the fill the same flat timing reads +0.449 ns on lane 2's strip read
and +0.025 ns of hold at the fast corner, so on this layout the fill costs
0.108 ns of the worst setup and adds 0.020 ns to the worst hold.

Planned strip skew
------------------

The strip read reads from the strip SRAM's clock through the bank muxes to
a lane's capture flop in one cycle. At placement with ideal clocks it read
-2.26 ns on chip_02 (-2.03 to -2.27 ns on chip_05's placement), and +0.27 ns
after the tree. Two causes met there. The tree builder clocked the strip
SRAMs 0.6 to 1.35 ns ahead of the core's registers of its own accord, a skew
that nothing asked for, and nothing repaired setup before the tree, so the
bank muxes' smallest cells drove millimetre wires at about 2 ns a stage.
The lanes' clock pins were about 0.8 ns early too, but that is their own
tree's insertion, which the lane's Liberty carries and the timer already
takes off the ideal clock: a latency on the lane pins counted it twice.

The constraints now plan the strip SRAMs' clock pins 1.8 ns early until the
tree is built, the tree is built to that latency with the rest of its skew
bounded to 0.4 ns, and setup is repaired on the legal placement. The
placed strip read is +1.13 to +1.25 ns, within the goal of -0.59 ns.

=================================== ======== ======== ======== ========
Strip read, slow corner (ns)        lane 0   lane 1   lane 2   lane 3
=================================== ======== ======== ======== ========
placed, chip_05                     -2.026   -2.271   -1.682   -1.719
placed, with the plan               +1.132   +1.192   +1.197   +1.245
after the tree, chip_05             +0.299   +0.273   +0.358   +0.271
after the tree, with the plan       +0.768   +0.888   +0.896   +0.834
=================================== ======== ======== ======== ========

========================== ============================= ============================= =======================
Clock arrival, late (ns)   strip SRAMs p0b0/p0b1/p1b0/   lanes 0 to 3                  core registers, mean
                           p1b1
========================== ============================= ============================= =======================
chip_05, slow              2.615/1.909/2.614/1.886       2.514/2.375/2.382/2.381       3.236
chip_05, fast              1.201/0.894/1.199/0.885       1.223/1.114/1.117/1.147       1.485
chip_07, slow              1.400/1.388/1.399/1.388       2.305/2.415/2.298/2.294       3.172
chip_07, fast              0.702/0.691/0.702/0.691       1.145/1.159/1.140/1.089       1.500
========================== ============================= ============================= =======================

The strip SRAMs now come 1.78 ns ahead of the registers at the slow corner
and 0.80 ns at the fast one; the paths into them keep 2.8 to 4.1 ns of
setup slack. Placement's repair spends less on the strip data: the worst
strip paths hold 249 cells in place of 369, with 153 buffers and inverters
in place of 273 (2,014 um2 for 3,202 um2), and the placed core 8,134 cells
in place of 8,679 (137,016 um2 for 142,450 um2). The tree is deeper to hold
the registers back behind the SRAMs (373 clock cells for 330).

Global route overflow
---------------------

The overflow of 2 given for chip_04 to chip_06 was the count that the
global router printed after its round 8. It printed no count after its
last round, 12, where every route had ended clean, and no route since had
any overflow left. The crowding behind that count is real: Metal4 in the
channel east of the lanes, 15 to 44 um in front of lane 2's east pins, where
the coded-word wires of all four lanes meet the packer's mux, between a VSS
and a VDD strap whose via stacks take half the tracks of their columns. The
chip's layer adjustment of 0.3 (fastroute.tcl) had never been read, since
the stock flow reads that file only at the floorplan; it is now set before
global route. The tightest area fell from 114% to 106% of what detailed
routing can fill, the detailed route's first round left 77 markers in place
of 112 and none after it, and ``make chip-grt`` now fails on overflow left
at the end of any route, judged by the router's congestion reports.

========================== ============ ============
Item                       chip_06      chip_07
========================== ============ ============
Verdict                    OPEN         PASS
Setup, func, slow (ns)     +0.527       +0.470
Hold, fast (ns)            +0.043       +0.055
Capture hold, fast (ns)    +0.043       +0.055
Placed strip read (ns)     -2.271       +1.132
Routing top layer          36 nets      0 nets
Lane markers in the deck   922          none in the lanes (own run)
Cell area (um2)            152,518      150,479
Wire length (um)           1,190,340    1,223,640
Power (mW)                 47.16        47.47
========================== ============ ============
