window_2.0: release 2.0's routed layouts timed at 10.0 ns
=========================================================

This is a measurement of release 2.0's layouts at the 100 MHz grade, not a
layout run: nothing was placed, routed or extracted again. The layouts are
those built from commit ecca6a0, whose RTL, constraints and both layout
flows equal 24769c6's (``git diff 24769c6 ecca6a0 --stat -- rtl constraints
flow/wic_chip flow/wic_lane`` is empty). The netlists written again
from both routed databases were byte for byte those of the flat timing.
The same command on the build of the whole sign-off chip_18 gave the same
tables (runs/chip_18.rst).

``make strip-window TOOL_THREADS=3`` ran the four timing sessions in 4 s
(4.4 s with the tables) and wrote ``build/window/``. Every figure below
comes from that run.

Method
------

``scripts/strip_window.tcl`` reads the flat timing's inputs as ``make
flat-timing`` left them: the chip's netlist with its four lanes, the chip's
parasitics and each lane instance's own extraction, all with the chip's
metal fill, and the kit's slow or fast views. It reads the committed
``constraints/wic_chip_func.sdc`` with the tree built and then defines the
clocks again on the same ports: sys_clk at 10.0 ns with 0.300 ns of setup
uncertainty, pix_clk at 40.0 ns with 1.200 ns, hold uncertainty 0.05 ns on
both. lnk_clk, lnk_fclk and spi_sclk keep the file's definitions. The bounds
that the file derives from the core period are set again from 10.0 ns: the
crossings, sys_rst_n and scan_in at one period and the status levels at two
(20.0 ns). The 5% derates are the file's. Setup is judged at the slow corner
and hold at the fast one, one corner a session, as in the flat timing.

The lane alone is timed from the same lane netlist and its extraction
without fill, under ``constraints/wic_lane_func.sdc`` with clk at 10.0 ns
and the port budgets derived again. Registered inputs and every output get
40% of the period (4.0 ns) for the top. The strip data get the time from the
strip SRAM clock pin to the lane pin, as measured flat, less the lead that
the lane has today, counted to the mean of its registers (9.061 ns, from
lane 0). The committed files are not changed.

The lead L of a lane is the mean clock arrival at its 48 capture flops less
the arrival at a strip SRAM's clock pin, both as latest arrivals. If the
SRAM clock pins move earlier by some amount, every strip read gains it and
every path into an SRAM loses it, one for one, so each class gives one bound
on L from today's slack and today's L. The script checks this. It holds each
SRAM clock pin at its own arrivals as ideal latency, moves all four 0.5 ns
earlier and times again. All 36 items (16 strip reads, lane by SRAM, and 20
SRAM input classes) changed by exactly +0.500 or -0.500 ns, and the session
fails where one is 2 ps off. Held as ideal latency, every item is 0.140 to
0.197 ns worse than with the propagated tree (0.157 ns on the classes that
bound the window), because the common path credit of the tree above the
SRAMs' branch is lost. That is the most that moving the branch point up to
the clock's root can cost each edge.

The script fails, with a ``window: FAIL`` line and a non-zero exit, on a
missing input or a pattern that matches no pin. Both were seen once::

    $ make strip-window TOOL_THREADS=3 WINDOW_CHIP_SPEF=build/flat/missing_%s.spef
    window: FAIL no build/flat/missing_slow.spef (WINDOW_SPEF)
    make: *** [flow/window.mk:36: strip-window] Error 1
    $ make strip-window TOOL_THREADS=3 WINDOW_SRAM_CLASSES='address_data {A_ADDR[*]} A_MEN A_MEN A_XEN A_XEN'
    window: FAIL class A_XEN of u_core.u_strip_buf.u_strip_p0b0.u_macro matches no pin (u_core.u_strip_buf.u_strip_p0b0.u_macro/A_XEN)
    make: *** [flow/window.mk:36: strip-window] Error 1

Clock arrivals
--------------

Latest arrivals in ns, as the timer gives them with the late derate. The
strip SRAMs' clock pins arrive within 12 ps of each other (p0b0 and p1b0 at
1.716, p0b1 and p1b1 at 1.728 at the slow corner).

==== =============== =================== ============ =============== =================== ============
Lane SRAM pins, slow Capture flops, slow Lead L, slow SRAM pins, fast Capture flops, fast Lead L, fast
==== =============== =================== ============ =============== =================== ============
0    1.716-1.728     3.451 (3.445-3.457) 1.723-1.735  0.718-0.722     1.451               0.729-0.733
1    1.716-1.728     3.575 (3.570-3.581) 1.847-1.859  0.718-0.722     1.489               0.767-0.771
2    1.716-1.728     3.596 (3.590-3.602) 1.868-1.880  0.718-0.722     1.498               0.776-0.780
3    1.716-1.728     3.618 (3.612-3.624) 1.890-1.902  0.718-0.722     1.499               0.777-0.781
==== =============== =================== ============ =============== =================== ============

The lanes' own registers average 15 ps after their capture flops at the slow
corner. The lead at the fast corner is 0.42 of the slow one, since the SRAMs'
lead is tree delay and the tree scales with the corner.

The strip read window
---------------------

The strip read at 10.0 ns, with today's tree, by lane and SRAM (slow, ns).
"At least" is today's L less the read's slack, and "at most" is today's L
plus the slack of the tightest class into that SRAM:

====== ==== ======= ========== ======== ============== ======== ==============
Lane   SRAM L today Strip read At least Tightest input At most  Width
====== ==== ======= ========== ======== ============== ======== ==============
0      p0b0 1.734   -0.115     1.849    A_MEN +0.651   2.385    +0.536
0      p0b1 1.722   +0.209     1.513    A_MEN +1.804   3.526    +2.013
0      p1b0 1.735   -0.106     1.841    A_MEN +0.062   1.797    empty (-0.044)
0      p1b1 1.723   +0.223     1.500    A_MEN +1.789   3.512    +2.012
1      p0b0 1.859   +0.019     1.840    A_MEN +0.651   2.510    +0.670
1      p1b0 1.860   +0.028     1.832    A_MEN +0.062   1.922    +0.090
2      p0b0 1.880   +0.006     1.874    A_MEN +0.651   2.531    +0.657
2      p1b0 1.881   +0.005     1.876    A_MEN +0.062   1.943    +0.067
3      p0b0 1.901   -0.010     1.911    A_MEN +0.651   2.552    +0.641
3      p1b0 1.902   -0.010     1.912    A_MEN +0.062   1.964    +0.052
====== ==== ======= ========== ======== ============== ======== ==============

Lanes 1 to 3 read p0b1 and p1b1 with +0.110 to +0.166 ns and 1.9 ns of width,
so only the west SRAMs are listed for them. With the four SRAM clock pins
moved together, the window of each lane is:

==== ============= ================ ============== ===============================
Lane L today, mean Change of L      L window       L window, no common path credit
==== ============= ================ ============== ===============================
0    1.728         +0.115 to +0.062 empty          empty
1    1.853         -0.019 to +0.062 1.834 to 1.915 empty
2    1.874         -0.005 to +0.062 1.869 to 1.936 empty
3    1.895         +0.010 to +0.062 1.905 to 1.957 empty
==== ============= ================ ============== ===============================

For the chip as a whole the change must lie between +0.115 ns (lane 0's read
of p0b0) and +0.062 ns (A_MEN of p1b0), so the window is empty by 0.053 ns.
The strip read alone asks for a lead of at least 1.849 ns at lane 0 and 1.912
ns at lane 3. Release 2.0's own figure gives about the same: lane 0's +1.596
ns at 11.764 ns and a 1.77 ns lead call for 1.885 ns at 10.0 ns.

The paths into the strip SRAMs by pin class, setup at the slow corner and
hold at the fast one (ns). "From the lanes" is the read strobe's path from a
lane's ``sd_pull`` through the port mux to A_MEN or A_REN. The setup slack is
the change of L that each class allows:

==== ============= ====== ====== ====== ========== =====================
SRAM Address, data A_MEN  A_WEN  A_REN  From the   Hold, worst class
                                        lanes
==== ============= ====== ====== ====== ========== =====================
p0b0 +4.642        +0.651 +5.625 +0.861 +1.394     +0.687 (A_DIN[40])
p0b1 +5.763        +1.804 +5.734 +2.173 +2.547     +0.457 (A_DIN[19])
p1b0 +4.383        +0.062 +3.997 +0.552 +0.805     +0.687 (A_DIN[40])
p1b1 +5.858        +1.789 +5.522 +2.296 +2.532     +0.458 (A_DIN[19])
==== ============= ====== ====== ====== ========== =====================

Every A_MEN and A_REN path starts at ``u_core.u_strip_rd.load_lane[3]``, the
registered select of the loading lane, and runs through the AND2 and OR4
that pick the loading lane's ``sd_pull``, then through the bank and port
decode to the macro. The ``sd_pull`` flop itself is not the limit: from the lanes the same pins
keep 0.8 to 2.5 ns. The worst path, into p1b0, runs from 3.944 to 10.663 ns
through 13 cells, five of them at 0.6 ns or more, and meets A_MEN's falling
setup of 0.632 ns::

   0.385    3.944 ^ u_core.u_strip_rd.load_lane[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.432    4.376 v rebuffer4427/Y (sg13g2_inv_2)
   0.920    5.296 ^ rebuffer4428/Y (sg13g2_inv_1)
   0.892    6.188 ^ _05403_/X (sg13g2_and2_1)
   0.830    7.018 ^ _05406_/X (sg13g2_or4_2)
   0.609    7.627 ^ rebuffer2370/X (sg13g2_buf_1)
   ...
   0.148    9.314 v _05538_/Y (sg13g2_a21oi_1)
   1.049   10.362 ^ rebuffer2742/Y (sg13g2_inv_1)
   0.301   10.663 v rebuffer2743/Y (sg13g2_inv_2)
   0.000   10.663 v u_core.u_strip_buf.u_strip_p1b0.u_macro/A_MEN (RM_IHPSG13_1P_2048x64_c2_bm_bist)
  -0.632   10.725   library setup time
            0.062   slack (MET)

Lane 0's read of p0b0, the read's worst, spends 9.394 ns in the macro and
1.597 ns in the two muxes, the wire and the lane's input buffer::

   0.005    1.716 ^ u_core.u_strip_buf.u_strip_p0b0.u_macro/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
   9.394   11.111 v u_core.u_strip_buf.u_strip_p0b0.u_macro/A_DOUT[2] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
   0.129   11.239 ^ _05223_/Y (sg13g2_a22oi_1)
   0.370   11.610 ^ rebuffer3581/X (sg13g2_buf_4)
   0.215   11.824 v _05224_/Y (sg13g2_nand2_2)
   0.242   12.066 ^ rebuffer2628/Y (sg13g2_inv_4)
   0.370   12.436 v rebuffer2627/Y (sg13g2_inv_8)
   0.271   12.708 v u_core.g_lane[0].u_lane/input400/X (sg13g2_buf_1)
   ...
   0.000   13.069 ^ u_core.g_lane[0].u_lane/u_load.capture[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.157   12.926   clock reconvergence pessimism
           -0.115   slack (VIOLATED)

Hold at the fast corner sets no bound near today's lead. The strip read
keeps at least +2.631 ns of hold, so L at the fast corner may grow to 3.400
ns at lane 1 (3.415 to 3.441 at the others). The SRAM inputs keep +0.457 ns
(A_DIN of p0b1 and p1b1), so L at the fast corner must stay above 0.274 ns
at lane 0 and 0.322 ns at lane 3. At the ratio of today's tree, a slow-corner
lead of 2.4 ns is about 1.0 ns at the fast corner, well inside both.

The lane at 10.0 ns
-------------------

The strip data reach the lane pins 10.794 to 10.860 ns after the SRAM clock
(lane 1 to lane 3) at the slow corner. Lane 0 sets the budget, since its
registers are only 1.749 ns after the SRAMs, so the lane's input delay is
10.810 - 1.749 = 9.061 ns. With one lead L for every lane the budget would be
10.860 - L, or 8.46 ns at L = 2.4 ns.

================= ===== =========== ========== ===============================
Ports             Delay Setup, slow Hold, fast Worst setup path
================= ===== =========== ========== ===============================
sd_data           9.061 +0.075      +0.230     sd_data[6] to u_load.capture[6]
Registered inputs 4.0   +1.889      +0.374     sd_start to u_load.pair[2]
Outputs           4.0   +4.418      +0.115     busy to sd_req
sd_pull           4.0   +4.794      +0.195     u_load.sd_pull to sd_pull
================= ===== =========== ========== ===============================

The strip data close in the lane alone down to a lead of 1.674 ns at lane 0.
The flat read of the same lane fails by 0.115 ns at that same budget, so the
lane alone is 0.190 ns too hopeful. In the flat path the capture clock takes
the early derate over the top's tree as well (3.070 ns early against 3.451
ns late at lane 0), and only 0.157 ns of it comes back as common path
credit. The lane's strip data budget for release 3.0 must carry that
difference, or the lead must be checked flat at each lane.

The read strobe leaves the lane from ``u_load.sd_pull`` through one output
buffer. Counted back from the SRAMs' strobe pins, the top leaves the lane an
output budget of 7.628 ns (lane 0) to 7.885 ns (lane 3) after the lane's
registers' mean clock at today's lead, set in every lane by A_MEN of p1b0
(flat slack +0.805 to +1.112 ns). The budget grows one for one with L. The
lane alone keeps +4.794 ns on sd_pull at 4.0 ns, so it would keep +1.166 ns
at lane 0's 7.628 ns and about +0.49 ns with 0.67 ns more lead. The lane's
own part of the strobe is short. What limits the strobe is the top's mux
chain.

Failing classes
---------------

At 10.0 ns the chip flat with fill has 23 failing setup endpoints at the slow
corner (worst -0.607 ns) and 307 within 0.5 ns, and no failing hold endpoint
at the fast corner (worst +0.069 ns, 25 within 0.1 ns). The lane alone has 3
failing setup endpoints (worst -0.504 ns, 68 within 0.5 ns) and no failing
hold (worst +0.066 ns). Setup at the fast corner and hold at the slow one
fail nowhere. Classes that fail, or come within 0.5 ns at setup:

============================ ===== ======== ====== ====================================
Class, level                 Fail  Within   Worst  Worst path and largest stages
                                   0.5 ns
============================ ===== ======== ====== ====================================
Wavelet, each lane (flat)    4     7        -0.607 ``u_wavelet.lift_predict`` to
                                                   ``u_wavelet.u_lift_b.seven_q[20]``
                                                   (lane 1); xor2_1 0.343,
                                                   buf_1 0.319, buf_1 0.314
Wavelet, lane alone          3     7        -0.504 the same path
Strip read, lane 0           4     48       -0.115 p0b0 ``A_DOUT[2]`` to
                                                   ``u_load.capture[2]``; buf_4 0.370,
                                                   inv_8 0.370, lane input buf_1 0.271
Strip read, lane 3           2     48       -0.010 p1b0 ``A_DOUT[1]`` to
                                                   ``u_load.capture[1]``
Strip read, lanes 1 and 2    0     45, 48   +0.005 p1b0 to lane 2
Packer                       1     16       -0.018 ``group_max_q[1][2]`` to
                                                   ``tile_cycles_max[7]``; a221oi_1
                                                   0.622, a221oi_1 0.594, buf_1 0.473
Coder, each lane (flat)      0     17-18    +0.114 ``u_coder.pass[1]`` to
                                                   ``u_coder.index_1[4]``; nor3_1 0.427,
                                                   nor4_1 0.421, nand2b_1 0.396
Read select from             0     2        +0.045 ``u_cfg.pix_clear`` to
configuration                                      ``u_strip_rd.strip_check[1]``; three
                                                   inv_1 of 0.99 to 1.24 ns
Strip SRAM A_MEN (p1b0)      0     1        +0.062 above
Clock gate enable, read      0     1        +0.361 lane 1 ``busy`` to
select's load gate                                 ``u_strip_rd.u_load_gate`` GATE;
                                                   nand2_1 1.010, or2_2 1.005
============================ ===== ======== ====== ====================================

Nothing else at the top comes within 0.5 ns: the strip writer, the link
transmitter, the SPI slave, the configuration's own registers, the pixel
receiver and FIFO, the chip's ports, the crossings, the reset and status bounds at 10.0 and 20.0 ns, and the scan
data inputs, which are timed in func with scan_en held low. The clock gate
enables inside the lanes keep more than 0.5 ns. The bounds that were derived
again from 10.0 ns all keep over 6 ns (setup at the slow corner, ns):

=================== ========= ====== ==========================================================
Bound               Bound, ns Slack  Worst path
=================== ========= ====== ==========================================================
pix_clk to sys_clk  10.0      +6.960 ``u_pix_rx.high_bits[4]`` to ``u_packer.done_plane[0][0]``
sys_clk to pix_clk  10.0      +8.544 ``u_pix_fifo.rd_gray[2]`` to its synchroniser
lnk_clk to sys_clk  10.0      +7.930 a scan lockup latch to ``u_cfg.width_m1[2]``
sys_clk to lnk_clk  10.0      +8.620 ``u_cfg.lnk_clear`` to its synchroniser
spi_sclk to sys_clk 10.0      +6.689 ``u_spi_slave.command[6]`` to ``read_hold[12]``
sys_clk to spi_sclk 10.0      +8.926 ``u_spi_slave.read_hold[12]`` to ``read_shift[13]``
sys_rst_n           10.0      +7.404 to the link's soft reset synchroniser
scan_in             10.0      +6.364 ``scan_in[1]`` to lane 0's ``u_significance``
Status levels       20.0      +8.756 ``u_packer.frame_done`` to sys_frame_done
=================== ========= ====== ==========================================================

Hold within 0.1 ns at the fast corner is where release 2.0 already had it:
the tile SRAM's A_DIN and A_ADDR in every lane (+0.069 to +0.092 ns), the output SRAM's B_REN and
B_MEN (+0.071, +0.082) and one strip writer flop (+0.099). Hold does not
depend on the period, so these stand as in release 2.0.

The stage lists name the cells after the launching flop or macro. Its own
clock to output is left out, which for the strip read is the macro's
9.394 ns.

What release 3.0 needs
----------------------

- **The read strobe first.** With the strobe as it is the window is empty,
  so the lead cannot be set until A_MEN and A_REN are shortened at their
  cause. Decoding each SRAM's enable from registered state, so that only
  ``sd_pull``'s gate stays after a register, and placing that gate at the
  macro's pin edge, keeps the one-cycle read. A lead of about 2.4 ns at
  lane 0 in the middle of the window needs every strobe class at least
  about +1.23 ns at today's tree, and up to 0.16 ns more on each edge if
  the SRAMs' branch leaves the tree at its root.
- **The lead.** Once the strobe allows it, the strip read needs L of at
  least 1.849 ns at lane 0 and 1.912 ns at lane 3 at the slow corner, with
  today's common path. Lanes 1 to 3 already stand 0.12 to 0.17 ns further
  from the SRAMs than lane 0. The fast-corner bounds (0.32 to 3.40 ns) leave
  room at any lead in that range.
- **The lane's budgets.** For the strip data, use 10.860 ns less the lead
  that the lane assumes, and carry the 0.190 ns by which the lane alone reads
  better than the flat path, or hold the lead flat at each lane. For
  sd_pull, take the top's measured share (7.628 ns at today's lead, plus the
  added lead) once the strobe has been shortened, since that share changes
  with it.
- **Wavelet.** Pipeline the lift step. The path ``lift_predict`` to
  ``u_lift_b.seven_q`` spends 2.34 ns in eight buf_1 and inv_1 stages that
  fan the select out, then runs through two carry chains in series. Cutting
  it between the two chains, or duplicating the select flop where the
  buffers are, should recover more than the 0.6 ns that it misses by.
- **Packer.** Register the comparison that feeds ``tile_cycles_max``, or
  upsize its two a221oi_1 stages. It fails by 18 ps, and 16 of its endpoints
  are within 0.5 ns.
- **Watch list.** The coder's ``index_1`` path (+0.114 ns), read select's
  ``strip_check`` from ``pix_clear`` (+0.045 ns) and the load gate's enable
  (+0.361 ns) pass at 10.0 ns with little margin. Upsizing and pipeline flops
  in the 81% full lane will move them.

Not measured
------------

- The shift and capture modes, whose periods do not change.
- A real change of the tree. The lead was moved as ideal latency on the SRAM
  clock pins, which moves nothing else. The common path credit of a new
  branch point lies between the propagated figures and the ideal latency
  figures.
- The typical corner, crosstalk, and the lane's sign-off extraction. The lane
  alone was timed on the flat timing's extraction of it, which uses the same
  rules but is not the sign-off's.
- Hold into the SRAMs at -40 C. The fast views are characterised at -55 C,
  where an SRAM is faster, so hold into the SRAMs is timed optimistically
  (specification, section 2).
- No sign-off run was made.
