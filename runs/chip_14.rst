chip_14: release 1.2's ECO, developed on release 1.1's rebuilt chip
===================================================================

This run covers the development of release 1.2 on 2026-12-22, from 19:35
to 21:45 UTC, on the working tree from ce56be8 to 5719113. It decided the
ECO's connections, found that the first version still let a formatter take
a tile's last nibble twice, and fixed that. The release run of release 1.2
follows in its own record.

Start
-----

``make eco-start-check eco-gds`` rebuilt release 1.0's chip and release
1.1's ECO in an empty build folder. Release 1.1's final DEF came out with
chip_13's checksum (7cf469e9d8149e08), which ``eco/link_reset/start.sha256``
now holds for ``make lr-start-check``. Built only that far, the lane had
no GDS, so the chip's GDS and its fill list were made without the lanes'
layout, and the flat timing with that fill read +0.333 ns setup and +0.045 ns hold on both release 1.1 and the
first version of release 1.2. With the lane's GDS in place it read +0.340
and +0.046 ns on release 1.2, as chip_13 did on release 1.1.

Candidates
----------

``make lr-candidates`` routed and timed each candidate connection of the
synchroniser on release 1.1's database. The first stage's D took either the
request net where it reaches the synchroniser (behind two buffers of
release 1.1's repair) or the gate's own output, and both stages' reset pins
took the sys_rst_n net of the link's own reset synchroniser's first or
second stage. Slack was read on extracted wires after detailed routing.

=============================== ======== ======== ======== ========
Candidate (D, reset)            request, request, gate,    gate,
                                stage 1  stage 2  stage 1  stage 2
=============================== ======== ======== ======== ========
Nets rerouted                   3        3        4        4
Antenna nets                    0        0        0        0
lnk_clear to D, setup, slow     +10.487  +10.487  +10.590  +10.590
sys_rst_n to D, hold, capture   +4.485   +4.485   +4.431   +4.431
fast (ns)
Reset pins, hold, capture fast  +4.291   +4.250   +4.291   +4.250
(ns)
=============================== ======== ======== ======== ========

In the capture mode test_mode is 1, which blocks lnk_clear at the gate, so
no candidate opens a timed path from the sys_clk branch into the link branch
there. The gate's output as D leaves its two buffers with no load and
reroutes a fourth net. The request net with the first stage's sys_rst_n net
(a 4-drive buffer) was taken. Release 1.1's spare inverters stand in the
channels, far from the synchroniser, and were not routed.

First version: three pins
-------------------------

The first ECO moved three pins (the first stage's D and both reset pins)
and rerouted three nets, with no cell added, removed, moved or resized. The
sign-off's frozen check with ``base_layers`` and its equiv, rtl, crossings,
gatesim, slack and electrical checks passed (``--only``, folders lr-a and
lr-b), and so did every project check that needs no whole run: pad ring,
utilisation 53.3 and 43.6%, scan shift, scan capture at both corners, the
four-state check, flat timing and signal layers.

The delay-annotated sweep (``make race-sweep``) then measured both
releases. On release 1.1 (run race_1.1_20261222_2046)::

    slow corner: failing window: opens between -24125 and -24119 ps, closes between -3750 and -3744 ps, width 20375 ps
      early side gives corrupt, twice; late side gives unknown; inside: corrupt, twice, unknown
    slow corner: failing window: opens between -3650 and -3644 ps, closes between -3544 and -3538 ps, width 106 ps
    fast corner: failing window: opens between -14332 and -14325 ps, closes between -1432 and -1425 ps, width 12900 ps
      early side gives corrupt, twice; late side gives unknown; inside: corrupt, twice, unknown
    RACE FAIL

The arrival is the sys_clk edge that loads ``lnk_clear`` less the lnk_clk
edge at which the formatter takes the tile's last nibble, both at the pins.
No step lost a tile. The early side sends the tile twice or has a nibble
taken wrong, and the late side leaves the sent count unknown. The window is
wide because the link reset clears the sent count's step flag within a few
nanoseconds, while lnk_valid falls at its pin 21.8 ns (slow) or 8.7 ns
(fast) after the sys_clk edge, so the formatter still takes the last nibble
after the count has stopped stepping for it.

On the first version of release 1.2 (run race_1.2_20261222_2052) the fast
corner was clean, but the slow corner still failed from -62.50 to -42.39 ns
(20.1 ns, tile sent twice or a nibble taken wrong). A formatter that
samples at the edge alone saw no failure at either corner, so the race at
the edge itself was gone. What remained was lnk_valid's clear: from the
synchroniser's second stage through the soft reset tree, lnk_valid's
reset-to-output arc, its 17 output hold delay cells and the pad, it reached
the pin 14.1 ns after lnk_fclk at the slow corner, where the interface
allows 12. Timing leaves reset-to-output arcs out by default, so neither
the sign-off nor the flat timing saw the path. Timed with them in, it had
-3.9 ns of slack, and even the synchroniser's bypass mux, the earliest net
that test mode allows, is too late to meet it.

Second version: the output flops take the reset at their D pins
---------------------------------------------------------------

lnk_d, lnk_valid and the sent count's step flag now reset from the link's
hard reset only (``eco/link_reset/rtl.patch``, ``rtl/lnk_tx.sv``). After
the link reset, the cleared sender gives no launch, so lnk_valid falls at
the next edge through its D pin and its normal output path. The nibble
launched at the edge before the reset is still offered, and the step flag
counts the tile if that nibble was its last.

On the layout, the step flag joins the nearest net of the hard reset tree
that has room under the fanout of 8. No flop near the output pads is on the
hard reset, and a first try that hung all six flops on one net of the tree
broke the fanout limit (13 against 8) in the sign-off's electrical check.
The output flops now hang on release 1.1's spare buffer nearest them
(``spare_north_0_buf_1_7``, 658 um away), which the tree's root drives::

    reconnected: spare_north_0_buf_1_7/A from spare_north_0_low to _04328_
    reconnected: spare_north_0_buf_1_7/X from no net to lr_link_output_rst_n
    pins reconnected: 11
    cells added: 0
    cells removed: 0
    cells moved: 0
    cells resized: 0
    nets rerouted: 10
    antenna nets: 0
    timing: route slow max from the link reset to the outputs: unconstrained
    timing: route slow max from the link reset to the flops: 10.451 ns
    timing: route fast min from the link reset to the flops: 0.591 ns

With reset-to-output arcs on, the link reset no longer reaches an output
port, and its way through the sender's reset pins to the output flops' D
pins has +10.451 ns of setup and +0.591 ns of hold. The sweep of the second
version (run race_1.2_20261222_2125) found no failing arrival::

    slow corner: 200 sweep steps from -72500 to -52600 ps, 80 locating and 0 bisection steps; 0 failing, 0 undecided
      no failing arrival
    fast corner: 200 sweep steps from -70500 to -50600 ps, 80 locating and 0 bisection steps; 0 failing, 0 undecided
      no failing arrival
    RACE PASS

The sign-off's lock, frozen (with ``base_layers``), equiv, rtl, crossings,
structure, size, parasitics, corners, slack, electrical, routing, antenna,
constrained, clocks, sdc and exceptions checks passed on it (``--only``,
folder lr-c), with setup +0.465 ns and hold +0.056 ns as in chip_13.

Fill
----

The merged GDS holds the vias as cells, and the fill step keeps Activ and
poly fill off every cell's outline, so the new vias moved five of the
96,707 Activ fill tiles. The step now takes the outlines from release 1.1's
merged GDS for release 1.2, and ``make lr-base-layers`` compares the base
layers of both final GDS files::

    base layers: 47661 instances and 1 shapes in the start's top cell, 47661 and 1 in the final's
    base layers: PASS, 0 differences

Between release 1.1's merged and final GDS it finds 2,544 differences (the
seal ring and the front-end fill), which shows it failing.

Power, development
------------------

``signoff run ... --only power`` on release 1.2's chip (folder power-a) and
on the lane (power-b) gave 19.272 mW for the top without its lanes and
7.122 mW for a lane on its own run; ``make power-breakdown`` read both. The
release run's figures replace these.

Bench
-----

The patched bench (``eco/link_reset/tb.patch``) extends four of the chip
bench's twelve runs. In every run lnk_d and lnk_valid may change only in
the 12 ns after a rising edge of lnk_clk while sys_rst_n is high. Runs
lnkreset and config step eight link resets each through the lnk_clk cycle
in 2.5 ns steps, in payloads, in trailers, with lnk_ready low and on an idle
link, and each reset that cuts a tile must drop lnk_valid at the predicted
edge. Run ready pulses the bit while lnk_clk is stopped and run pixreset
holds it across the restart (design review, case 17). Run sysreset raises
test_mode with the reset pulse, which kills a mutant of the synchroniser's
bypass that no run reached before. On release 1.2's RTL (folder
lr-bench-f)::

    PASS  bench        18 of 18 items passed
    coverage: lines 99.62% (1306/1311), branches 99.49% (587/590)
    mutants: 29 of 30 killed (96.7%), control logic 19 of 20 (95%)

The survivors are release 1.1's two, listed in the bench's README with
their reasons. On release 1.1's RTL the runs config, lnkreset, pixreset and
ready fail (outputs changing 12 to 20 ns after an edge, and while lnk_clk
is stopped) and the other eight pass. The bench also passes on the
synthesised and final netlists (``--only design,bench,gatesim``, folder
lr-d).

Not done here
-------------

DRC, LVS, IR drop and the whole sign-off, which the release run does.
