chip_21: release 2.1's layout, recorded
=======================================

The mended RTL of chip_20 (runs/chip_20.rst) with the two fixes that
chip_20 led to: every lane input keeps its antenna diode (commit cf32961)
and the scan capture bench sets the reset and scan pins 5 ns after
test_mode (commit 8ac362c). In the working tree of main at 8ac362c, with
the lock beside it, on the build folder of chip_20 (the stages up to the
clock tree unchanged), on 2026-12-23::

    make signoff TOOL_THREADS=8 LANE_SIGNOFF_CORES=12 CHIP_SIGNOFF_CORES=12 CHIP_SIGNOFF_ARGS=--record

ran from 19:44:47 to 20:32:39 UTC and passed both levels and every project
check. The chip's figures were recorded in runs/signoff.csv; the lane's
(lane_22) equal lane_20's. From the log::

    SIGNOFF PASS wic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    [INFO FLW-0960] 564 diodes at the lanes' pins and loads, 10 without a row nearby left out
    [INFO GRT-9011] Tightest area (2894.4, 1584.0) (2923.2, 1612.8) um: 107% of what detailed routing can fill; 0.0% of the die is above 100%.
    PASS  antenna      1 of 1 items passed, 17 s
    PASS  mutants      2 of 2 items passed, 1107 s
    PASS  lvs          25 of 25 items passed, 1367 s
    PASS  drc          3 of 3 items passed, 2057 s
    figures: ... cell_area_um2=1.6523e+05 wire_length_um=1.3913e+06 power_mw=34.808 period_ns=11.764 setup_slack_ns=0.14739 hold_slack_ns=0.030277 ...
    SIGNOFF PASS wic_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    padring: 64 pads, 64 placed, 4 corners, 308 fillers, 0 misses
    utilisation: as specified 53.2%
    chain 3: length 1850, 5582 shifts, first one out after 1850, 0 mismatches
    capture: fast: 42978 of 42978 cells annotated, 0 not found, 0 errors, 0 timing check violations
    CAPTURE PASS
    XCHECK PASS (build/checks/xcheck/netlist.log)
    flat: PASS capture fast
    ir-em: VDD: top 2.198 mV at u_core.g_lane[2].u_lane plus lane 0.289 mV = 0.2072 % (at most 3 %) PASS
    signal layers: 10424 signal nets on Metal1 to Metal5, ports at their bond pads: 36 on Metal5
    make signoff: every step ended without error

Against release 2.0
-------------------

Both at 85 MHz; slack in ns; "flat" is the project's flat timing with fill.

================================ ============================== ==========================================================
Figure                           release 2.0 (chip_17, lane_18) chip_21 (lane_22)
================================ ============================== ==========================================================
Chip setup, func, sign-off       +1.533                         +0.544 (strip read, lane 0)
Chip setup, worst mode, sign-off +0.605 (shift, lnk_fclk)       +0.147 (shift, lnk_fclk)
Chip hold, sign-off              +0.076                         +0.030 (shift, fast, SPI write toggle to its synchroniser)
Flat setup, func                 +1.104                         +0.432
Flat hold, fast                  +0.069                         +0.058 (shift)
Flat strip read, lanes 0 to 3    +1.596 to +1.730               +0.432, +0.561, +0.733, +0.641
Pixel inputs, flat               +12.438, +0.902                +12.480, +1.003
lnk_d, flat                      +1.430, +0.999                 +0.713, +1.193
lnk_ready, flat                  +8.352, +0.242                 +8.392, +0.240
SPI inputs, flat                 +55.052, +0.139                +55.171, +0.168
spi_miso, flat                   +34.882                        +34.651
Link reset arcs, flat            +13.775, +0.729                +15.116, +0.774
Power, workload                  34.686 mW                      34.808 mW
IR drop, VDD                     0.21%                          0.21%
Cell area, top                   162,414 um2                    165,227 um2
Signal nets                      9,991                          10,424
Tightest global route area       93%                            107%
Mutants, chip                    28/30, 17/20                   29/30, 18/20
Coverage, chip                   99.6%, 96.5%                   99.8%, 96.6%
================================ ============================== ==========================================================

Every limit holds. The lane is unchanged. The chip's netlist (5,901 cells
as synthesised against 5,904) placed differently, and its margins are
thinner than release 2.0's. After the tree (``make chip-reports-cts``) the
strip SRAMs' clock pins arrive at 1.81 to 2.06 ns at the slow corner, as in
release 2.0, but the core registers' mean is 3.99 ns (3.57) and the lanes'
clock pins 2.78 to 3.19 ns (2.67 to 2.68), so the SRAMs lead the core's
mean by 1.94 ns. The strip read's worst paths now start at p1b0's outputs
11 and 17. The top's cell area grew by 2,813 um2.

The tightest global route area is back east of lane 2, at 107%, where the
packer's cells cover 80 to 95% of the area after the repairs; the route
ends with no overflow and detailed routing left no marker. The one cure
tried, a 50% density cap over the column east of the lanes, made it worse
(runs/chip_20.rst), and none is kept.
