chip_20: the error pin mended, laid out from RTL
================================================

Commit db92fac leaves SLOT_STALL out of the error pin and the error
interrupt: ``wic_cfg`` forms sys_error from STATUS bits 2 to 0, and
spi_irq's IRQ_EN[1] term from the same OR (interface document, register
table). Before it, the locked chip bench failed runs workload, config,
lnkreset and ready with ``sys_error is 1 with STATUS 0x0118``; after it the
bench passes 18 of 18 items. The lane's RTL is unchanged.

The change is laid out once, as a new run from RTL with release 2.0's
flow, constraints, floorplan and settings. In the working tree of main at
4b083ed, with the lock beside it and an empty build folder, on 2026-12-23::

    make signoff TOOL_THREADS=8 LANE_SIGNOFF_CORES=12 CHIP_SIGNOFF_CORES=12 CHIP_SIGNOFF_ARGS=--record

ran from 18:31:34 to 19:18:32 UTC. The lane (lane_21) came out as
lane_20 and passed with 30 checks. The chip failed two checks:

* The sign-off's antenna check::

      FAIL  antenna      0 of 1 items passed, 15 s
              fail nets: 1 nets break an antenna rule: net5125 on Metal4 at u_core.g_lane[2].u_lane/sd_data[21] (ratio 613.00, at most 200.00)
      SIGNOFF FAIL wic_chip (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, faults, record

* The project's scan capture check, at the fast corner::

      capture: fast: 42894 of 42894 cells annotated, 0 not found, 0 errors, 2 timing check violations
      capture: FAIL fast: 2 timing check violations

Every other project check passed: the pad ring (64 pads, 0 misses), the
utilisation (53.2% as specified), scan shift (0 mismatches on four chains
of 1,845 to 1,850 shifts), the X check, the flat timing in all three modes,
IR drop and current density, and the signal layers.

The antenna violation
---------------------

The lane's abstract gives sd_data[21] a gate area on Metal5, which the
sign-off's check counts on every layer, while the router's own check
reported no violation. Net5125 feeds the pins of lanes 2 and 3 and one
diode, beside lane 3's pin; lane 2's pin saw about 108 um2 of Metal4. A
probe of the routed database listed 121 of the 328 lane inputs without a
diode on their net within 25 um. The grt stage's log gave the cause::

    [INFO FLW-0960] 444 diodes at the lanes' pins and loads, 130 without a row nearby left out

Legalising the diodes alone on the clock tree's database showed that the
legaliser moved the diodes of the lanes' west pins into a column of a few
sites beside each lane and along the edge, and that 129 ended over 20 um
from their pins, while the rows west of them were nearly empty (12 cells
in 40 x 40 um before the lane 2 pins). With the soft blockages over the
lanes' west channel and gaps taken off for that legalisation, 10 were left
out: the lowest lane's six south pins on the core's edge and four east
pins. A diode also follows the loads of a net that the repairs at global
route split, away from its pin.

Commit cf32961 lifts the soft blockages while the diodes are legalised and
sets them again after, keeps the pin that each diode protects, and joins
each diode again to that pin's net after global route (hook
``lane_diodes_post.tcl``), routing the changed nets incrementally. On the
same placement the grt stage then reported::

    [INFO FLW-0960] 564 diodes at the lanes' pins and loads, 10 without a row nearby left out
    [INFO FLW-0961] 564 lane diodes: 3 joined to their pins' nets again, 0 whose pin's cell is gone left as they were

and the sign-off's antenna check, run alone on that layout, passed.

The capture violations
----------------------

::

    t     instance                                   check   t_ref  t_event  limit  short_by
    1599  u_core.u_pix_rx.high_bits[3]$_DFF_PN0_     $setup  1716   1599     140    23
    1610  u_core.u_pix_rx.high_bits[4]$_DFF_PN0_     $setup  1717   1610     143    36

Both are at 1.6 ns, before the tester's first clock edge at 20 ns: the
bench set test_mode and asserted the reset at time zero, the reset cleared
the flops ahead of the pixel port's falling-edge flops in chain 1, and
test_mode's clock mux made an edge at their inverted clock as it left the
unknown state. Setting scan_en 5 ns later alone left both; setting the
reset, scan_en and the scan inputs 5 ns after test_mode, as the tester
changes its inputs (commit 8ac362c), removed them, and the check passed at
both corners on this layout with 0 samples differing from the reference.

Figures
-------

From the chip's sign-off (not signed off)::

    figures: ... cell_area_um2=1.6358e+05 wire_length_um=1.3911e+06 power_mw=34.809 period_ns=11.764 setup_slack_ns=0.1349 hold_slack_ns=0.023604 ...

The new netlist (5,901 cells as synthesised against 5,904) placed
differently from release 2.0's. Against chip_17 the worst setup is now the
shift mode's lnk_fclk output, +0.135 ns (+0.605), the worst hold the shift
mode's SPI write toggle into its synchroniser at the fast corner, +0.024 ns
(+0.076), the func setup the strip read into lane 3, +0.709 ns (+1.533),
and the flat strip read +0.787, +0.925, +0.666 and +0.570 ns at lanes 0 to
3 (+1.596 to +1.730). The tightest global route area is 106% of what
detailed routing can fill, at (2894.4, 1584.0) to (2923.2, 1612.8) um east
of lane 2, where the packer's cells cover 80 to 95% of the area after the
repairs (93% in release 2.0); the route ends with no overflow and detailed
routing left no marker.

A partial blockage capping the column east of the lanes at 50% density,
tried at global route on a copy of the build, moved the packer's cells into
the lanes' channels and gaps: the tightest area rose to 224%, with 1.7% of
the die above 100%, and the stage failed. It was not kept.
