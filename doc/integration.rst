Integration notes
=================

These notes are for whoever places the lane in the chip, and for the teams
that take the chip into the package and onto the board. The lane is hardened
once and the chip places ``NUM_LANES`` copies of it as macros.

Lane as a macro
---------------

============================ =================================================
View                         Where it comes from
============================ =================================================
LEF abstract                 ``make lane-abstract``, build/wic_lane/abstract/
Liberty, slow, typical, fast each written in a session of its own, from the
                             lane's SDC without set_driving_cell, so the fast
                             view keeps the fast clock-to-output
Netlist                      build/wic_lane/synth/wic_lane.v (synthesised),
                             and the routed netlist of the final layout
GDS                          the lane's final layout, merged into the chip
============================ =================================================

The outline is 810.24 x 468.72 um. The tile SRAM spans its width along the
north edge with its pins facing south into the logic. Pins are placed by
side: the 64 strip-data pins (sd_data, sd_valid, sd_pull, sd_req, sd_start,
cfg_budget) on the west edge beside their capture flops, the coded-word and
status pins (cb_*, st_*) on the east edge, where the chip's vertical channel
carries them north to the packer. Signals use Metal2 to Metal5. The supply
pins VDD and VSS are straps on TopMetal1, and the chip joins them from
TopMetal2 with vias only, so the chip must keep its own TopMetal1 off the
lane. The lane's share of the static drop is 1% of the supply; the chip's
grid has the other 2%.

Timing at the lane's ports
--------------------------

The lane's budgets are written in signoff/wic_lane.toml with their
derivation. In short, every port but the strip data is registered on both
sides, and the top gets 40% of the period (4.706 ns) on each. Strip data
arrives 10.6 ns after the clock edge (the strip SRAM read, both muxes and
2.6 mm of wire), which leaves the lane 0.81 ns less setup from pin to capture
flop. The lane meets that only because its capture flops have no mux in
front of them and sit next to their pins.

The chip's clock tree reaches the strip SRAMs' clock pins 1.8 ns before the
core's registers. The functional constraints plan that latency until the
tree is built, so that synthesis and placement time the strip read as the
tree will give it, and the tree is then built to it. The SRAMs' address and
write paths from the core's registers can spare that time, and an early SRAM
clock only adds to their hold. The lanes' clock pins get no skew of their
own. The lane's Liberty carries its own insertion delay, so the chip's tree
reaches a lane's pin that much before the core's registers, and the lane's
capture flops are clocked with them.

Scan
----

Each lane has four segments, scan_in[k] to scan_out[k], of about 380 flops,
with lockup latches where a segment changes clock branch. The chip chains
segment k of every lane into its chain k after a quarter of its own flops.
The lane's RTL ties scan_out low; the segments exist only in the layout.

In capture mode (test_mode high, scan_en low) the pixel, link and SPI domains
run on sys_clk through their own clock muxes, so the crossings between the
domains become paths of one clock with hold checks. The chip's layout flow
repairs their hold in that mode after the clock tree, beside functional mode.

Hand-off of the chip
--------------------

``make handoff RUN=chip_NN`` collects the hand-off into build/handoff/ from
the layouts that ``make signoff`` built and signed off. A manifest
(manifest.txt) gives every file's size, checksum and source, the commit,
and the verdict of each level's sign-off with its open items, and
SHA256SUMS serves ``sha256sum -c``.

================================= =============================================
File                              Content
================================= =============================================
chip/wic_chip.gds                 the chip's final layout with seal ring and
                                  metal fill
chip/wic_chip.v                   routed netlist with its pad cells, without
                                  bond pads and physical cells
chip/wic_chip_slow.spef, typ,     routed metal of the top, extracted as the
fast                              flat timing extracts it, capacitance scaled
                                  by 1.12, 1.00 and 0.88
chip/wic_chip_func.sdc, shift,    the constraints of each mode
capture
chip/wic_chip_die.lef             die outline and every bond pad as a pin on
                                  its top metal, for the package drawing
chip/wic_chip_pads.tsv            the pad list: ring position, signal, pad
                                  cell, package lead and bond pad centre
lane/wic_lane.gds, .lef           the lane's final layout and abstract
lane/wic_lane_slow.lib, typ, fast the lane's Liberty, as the chip reads it
lane/wic_lane.v, _slow.spef, typ, routed netlist and parasitics of the lane,
fast                              written as for the chip
board/board_timing.rst            the board timing sheet
================================= =============================================

The hand-off is held to the sign-off runs that read these layouts. Each
routed database is written out again by the flow's own scripts (the final
DEF of both levels, the lane's LEF and Liberty), and these, the GDS of both
levels and every SDC must equal byte for byte what the sign-off recorded in
its report.json. The netlists, SPEF and die LEF are written from the same
databases. The board timing sheet names the netlists and parasitics of its
flat timing, which must equal the hand-off's own. A sign-off that ended
other than PASS or OPEN, or left checks out, stops the hand-off. With
``HANDOFF_RELEASE=1`` it takes only release runs with SIGNOFF PASS, a clean
checkout and a sign-off of every mode's SDC.

The board timing sheet's tables are written by ``make board-timing
RUN=chip_NN`` from the flat timing of the same layouts (``make
flat-timing``), and the prose around them stays as it is.

The lane's Liberty was characterised on the layout flow's own extraction
of the lane, while the SPEF handed off is the flat timing's, so that the
chip can be timed flat as the board timing sheet was.

The chip's metal fill is listed from the GDS (``make chip-fill-list``) and
loaded into both levels' layouts before the flat timing's extraction, each
lane instance with the squares within 10 um of it. The chip's SPEF in the
hand-off is extracted in the same way and carries the top's share of the
fill. The lane's SPEF is extracted without fill, because the fill over each
lane instance differs.

Earlier releases
~~~~~~~~~~~~~~~~

Releases 1.1 and 1.2 were ECOs on release 1.0's and release 1.1's routed
chips, and their hand-offs are collected at their own commits, which the
README names, with ``HANDOFF_LEVEL=tile_crc`` and ``HANDOFF_LEVEL=link_reset``.
Release 1.2's link reset takes effect at lnk_clk edges, with the latency and
the host rule that the interface document gives (Stream link). Release 2.0
keeps release 1.2's function, pins, ports and outline and is laid out from
its RTL, so its hand-off is the chip's own (``make handoff``). Release 2.1
is release 2.0 with sys_error and the error interrupt formed from STATUS
bits 2 to 0 alone (interface document, register table), laid out again from
its RTL with release 2.0's floorplan, pins and outline; its hand-off is the
chip's own too. Release 2.2 is release 2.1 with the core supply ring's
TopMetal2 lines 5 um apart (kit rule TM2.bR); its cells, signal wiring,
pins and outline are release 2.1's.

Bonding
-------

The die is 3.43 x 3.43 mm with its seal ring, whose outer edge is the die
edge. Each of the 64 pads has a bond pad of its own outside its pad cell, the
kit's 70 x 70 um bondpad_70x70 with a 65.7 um opening in the passivation. The
bond pads stand in one row, 16 to a side, with their centres 105 um in from the
die edge and 174 um apart, which leaves 104 um between neighbouring pads. The
first and last centres of a side are 410 um from the corners. The pad list
gives each bond pad's centre in um from the die's south-west corner (columns
bond_x_um and bond_y_um). These are written from the placed pad ring by
``make chip-pad-centres``, and ``make chip-pads`` holds the routed layout to
them.

Package leads count anticlockwise from lead 1 at the north end of the west
side, the top-left corner seen from above, as is usual for a quad flat pack.
The bond order follows the lead numbers, so the wires go round the die
anticlockwise from pad W16:

======== ============ ======== ================
Side     Pads         Leads    Along the side
======== ============ ======== ================
West     W16 to W01   1 to 16  north to south
South    S01 to S16   17 to 32 west to east
East     E01 to E16   33 to 48 south to north
North    N16 to N01   49 to 64 east to west
======== ============ ======== ================

The 28 supply leads are spread over three sides, and the west side carries
signals only. The other 36 leads carry the chip pins of the interface
document ("Chip pins").

======= ================= ==================================
Rail    Supply            Leads
======= ================= ==================================
VDD     core, 1.2 V       20, 24, 29, 34, 47, 50, 54, 60
VSS     core ground       19, 22, 30, 33, 48, 49, 53, 61
IOVDD   pad ring, 3.3 V   18, 31, 36, 45, 52, 63
IOVSS   pad ring ground   17, 32, 35, 46, 51, 64
======= ================= ==================================
