chip_13: release 1.1
====================

Release 1.1 is commit 48a2747. From a fresh clone of it with an empty build
folder, ``make signoff`` ran with both sign-offs as release runs
(``LANE_SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``), from 14:13:56
to 16:11:30 UTC on 2026-12-22 (118 minutes, four threads a tool). The chip's
sign-off took most of it, DRC 4,969 s and LVS 3,285 s side by side. Then
``make board-timing HANDOFF_LEVEL=tile_crc RUN=chip_13`` wrote the board
timing sheet's tables, committed on the release as f245821, and ``make
handoff RUN=chip_13 HANDOFF_LEVEL=tile_crc HANDOFF_RELEASE=1`` collected the
hand-off from that commit in 29 s. Commit 48a2747 differs from 438a742, at
which the ECO was last changed, only in documents and in the patched bench's
README.

The run built and signed off the lane (lane_15), rebuilt release 1.0's chip
as the ECO's start, ran the ECO, its GDS, the frozen list's comparison and
the sign-off of ``wic_chip_tile_crc``, and then every project check on
release 1.1's chip::

    SIGNOFF PASS wic_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    eco-start-check: the ECO starts from release 1.0's final DEF
    cones: 0 flops removed, 48 added, 143 endpoints changed, 302 cells in the new cones, 98 nets of the start taken
    [INFO FLW-0980] ECO: 404 new cells and 108 spare cells placed, 961 fillers taken out, 312 nets touched
    eco: repair   func     setup    0.438 ns, hold    0.104 ns
    PASS  frozen       8 of 8 items passed, 260 s
    PASS  ir           2 of 2 items passed, 2404 s
    PASS  mutants      2 of 2 items passed, 2587 s
    PASS  lvs          25 of 25 items passed, 3285 s
    PASS  drc          3 of 3 items passed, 4969 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wic_chip_tile_crc: 31 passed; not applicable: lock, rebuilt, faults
    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.3%
    utilisation: flat 43.6%
    chain 0: length 1869, 5639 shifts, first one out after 1869, 0 mismatches
    chain 1: length 1838, 5639 shifts, first one out after 1838, 0 mismatches
    chain 2: length 1835, 5639 shifts, first one out after 1835, 0 mismatches
    chain 3: length 1848, 5639 shifts, first one out after 1848, 0 mismatches
    scan-capture PASS at slow fast (build/eco/tile_crc/checks/capture)
    XCHECK PASS (build/eco/tile_crc/checks/xcheck/netlist.log)
    flat: func   slow             chip                         setup    0.340 PASS
    flat: func   fast             chip                         hold     0.046 PASS
    flat: func   slow             lnk_d:output                 setup    0.647 PASS
    flat: shift  slow             chip                         setup    1.074 PASS  sys_clk -> lnk_fclk
    flat-timing PASS
    ir-em: VDD: top 3.461 mV at u_core.g_lane[2].u_lane plus lane 0.352 mV = 0.3177 % (at most 3 %) PASS
    ir-em: VSS: top 3.560 mV at u_core.g_lane[2].u_lane plus lane 0.412 mV = 0.3310 % (at most 3 %) PASS
    signal layers: 9767 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    make signoff: every step ended without error

Both reports mark the run as a release run. The sign-off's lock check
compares the locked limits with a folder beside the checkout, which the
fresh clone did not have, so it reported not applicable in both sign-offs
of the run. Run alone on the same clone with that folder in place
(``signoff run ... --only lock``, each with its own ``--out``), it passed
for both levels::

    PASS  lock         2 of 2 items passed, 0 s       (wic_lane)
    PASS  lock         1 of 1 items passed, 0 s       (wic_chip_tile_crc)

The mutant draw of the patched RTL left three survivors at the chip, each
with its reason in the patched bench's README: 11 (the SPI read register
``read_hold`` never reset), 90 (the link reset synchroniser's first stage
never reset) and 95 (lane 2's coder table clock gate's enable stuck at 1,
which costs power only): 96.7% of all mutants and 90.0% of the control
mutants killed. Lines 99.6% and branches 99.5% are covered.

The ECO against release 1.0
---------------------------

Release 1.0's figures are chip_09's; chip_12 is the superseded release run
of commit 11d8759 (runs/chip_12.rst).

=============================================== ============ ============ ============
Figure                                          chip_09      chip_12      chip_13
=============================================== ============ ============ ============
Setup, sign-off, slow (ns)                      +0.470       +0.338       +0.465
Hold, sign-off, fast (ns)                       +0.055       +0.047       +0.056
Setup, flat with fill, slow (ns)                +0.341       +0.242       +0.340
Hold, flat with fill, fast (ns)                 +0.045       +0.030       +0.046
lnk_d output setup, flat (ns)                   +0.780       +0.739       +0.647
lnk_fclk, shift mode, flat (ns)                 +1.088       --           +1.074
Cells in synthesis                              5,559        --           5,822
Cell area (um2)                                 150,479      --           158,063
Cells added (spares of them)                    --           704 (108)    644 (108)
Cells removed, moved, resized                   --           131, 0, 0    129, 0, 0
Nets rerouted                                   --           1,175        1,104
Routed wire (um)                                1,223,640    1,308,245    1,283,166
Signal nets on Metal1 to Metal5                 9,348        9,825        9,767
Scan chain lengths                              1,833-1,838  1,834-1,867  1,835-1,869
Power on the workload (mW)                      47.47        --           47.76
=============================================== ============ ============ ============

Of the 644 added cells, 404 are the new cones' cells with the ECO's clock
leaf buffers and isolation buffers, 132 are hold and setup repair buffers
and 108 are spares (24 NAND2, 24 NOR2, 24 inverters, 12 MUX2, 12
buffers), counted apart from the design's cells. No start cell moved.

The stream outputs lose 0.133 ns (lnk_d +0.647 ns against +0.780 ns). New
flops stay off the output flops' clock leaf and scan links, but the ECO
hung three new leaf buffers (eco_clkbuf_1 to eco_clkbuf_3, sg13g2_buf_8) on
clknet_4_0__f__00546_, the parent net of that leaf, whose driver then takes
0.245 ns against 0.160 ns in the working build's flat timing at 438a742.
The output still meets its budget; it is listed as open in the README.

The hot spot east of lane 2
---------------------------

Release 1.0's own global route, rebuilt in this run, reads::

    [INFO GRT-9011] Tightest area (2894.4, 1425.6) (2923.2, 1454.4) um: 105% of what detailed routing can fill; 0.0% of the die is above 100%.

The ECO's incremental route leaves every untouched net's wires as they
were, and detailed routing left no marker there. ``make eco-congestion``
on the working build at 438a742, whose ECO inputs equal this commit's,
routed both final netlists again from scratch and read 104% at
(2894, 1426) for both, with 84 routed nets across y = 1,440 um between
x = 2,887 and 2,923 um after the ECO against 83 before it.

The hand-off
------------

::

    Roscoff-WIC release 1.1 hand-off of run chip_13, chip level wic_chip_tile_crc
    Written by scripts/handoff.py (make handoff) at commit f24582110477
      wic_chip: SIGNOFF PASS (release), signoff 1.6d
      wic_lane: SIGNOFF PASS (release), signoff 1.6d
    handoff: 20 files in build/handoff_tile_crc (wic_chip PASS, wic_lane PASS), manifest build/handoff_tile_crc/manifest.txt

The re-written DEF of the ECO's routed database equals what the sign-off
read (sha256 7cf469e9d8149e08), as do the lane's DEF and abstract views.

========================== ============ ================
File                       bytes        sha256, first 16
========================== ============ ================
chip/wic_chip.gds          95,801,262   a51bba153204d1dc
chip/wic_chip.v            1,268,399    cfcc8a6ab90d1a22
chip/wic_chip_die.lef      8,901        f0e93f68915502a6
lane/wic_lane.gds          10,805,890   d6f96ff552972950
board/board_timing.rst     19,842       74a5a21a445e7484
========================== ============ ================
