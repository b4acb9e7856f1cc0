# Roscoff-WIC

Roscoff-WIC is a wavelet image compressor for spacecraft imager electronics.
It takes a camera's 12-bit pixels on a DDR port, buffers them in strips of 16
rows, codes each 16x16 tile in one of four lanes (three-level integer 9/7
wavelet, then set partitioning in hierarchical trees into a byte budget) and
sends the coded tiles out on a four-bit stream link. It is built in IHP
SG13G2 for 85 MHz, with nine SRAMs, about 36,000 cells and 64 pads in a
64-lead ceramic quad flat pack, on a 3.43 mm square die.

<img src="doc/img/wic_chip_layout.png" width="420" alt="Routed chip: strip SRAMs west, output SRAM north-west, four lanes east, pad ring">

The picture is release 2.2's routed chip of run chip_24 (`make
chip-route-image IMAGE_SIZE=560`): the four strip SRAMs in two rows
on the west, the output SRAM in the north-west corner, the four lanes
stacked on the east, and the ring of 64 pads with their bond pads. The
lane's own layout (run lane_17, as lane_23, `make lane-route-image IMAGE_SIZE=1000`)
is [doc/img/wic_lane_layout.png](doc/img/wic_lane_layout.png): its
tile SRAM along the north edge and the coder's logic below it.

Release 1.1's chip (run chip_13, drawn by `make eco-route-image` at its
commit), is
[doc/img/wic_chip_tile_crc_layout.png](doc/img/wic_chip_tile_crc_layout.png):
the same layout with the cells that its ECO added marked in white, by the
link's output flops at the west pads, the link and CRC logic in the north
band, the packer's flops east of the lanes and the spares in the three
channels.

Release 1.2's chip (drawn by `make lr-route-image` at 175ecdf, whose ECO
inputs equal release 1.2's) is
[doc/img/wic_chip_link_reset_layout.png](doc/img/wic_chip_link_reset_layout.png):
release 1.1's layout with the nine cells whose pins its metal-only ECO
rewired marked in white, the link reset synchroniser and the step flag by
the clock and reset block, the spare buffer in the north band and the
link's output flops at the west pads.

The design is described in [doc/specification.rst](doc/specification.rst),
its pins, registers and stream in [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst) and the
hand-off in [doc/integration.rst](doc/integration.rst).

## Status

**Release 2.2 is commit 7999891, signed off: the lane and the chip SIGNOFF
PASS as release runs, the chip at 34.81 mW on the workload against at most
43.0, and every project check passes** (run chip_24, lane_25;
runs/chip_24.rst). It is release 2.1 with the core supply ring's TopMetal2
lines 5 um apart, as the kit's recommended rule TM2.bR asks beside a line
wider than 5 um over a run of more than 50 um; the ring's TopMetal1 lines
stay 3 um apart. The sign-off's DRC passed release 2.1's ring, which broke
TM2.bR, so `make tm2-space`, a step of `make signoff`, checks the rule on
the chip's GDS (runs/chip_23.rst). The cells, signal wiring, timing and power are
release 2.1's, and the lane is release 2.0's. From a clean checkout of that
commit with the lock beside it and an empty build folder,

    make signoff LANE_SIGNOFF_ARGS=--release CHIP_SIGNOFF_ARGS=--release
    make board-timing RUN=chip_24
    make power-breakdown
    make handoff RUN=chip_24 HANDOFF_RELEASE=1

rebuilt both levels to the layouts of chip_23, signed them off, ran every
project check and wrote the sheet's tables and the power breakdown in
70 minutes; the hand-off of 20 files was collected at the commit
that holds the sheet, ec40fd2. tb/pending lists no item.

Release 2.1 (177ea7b) is release 2.0 with the error pin mended: sys_error
and the IRQ_EN[1] term of spi_irq are formed from STATUS bits 2 to 0
(OVERRUN, LINE_LEN, FIFO_OVF), and SLOT_STALL, which is set in every strip
at the full rate with large budgets, is a status bit alone (interface
document, register table). The locked chip bench checks both pins after
every case run. Its chip was laid out again from RTL with release 2.0's
floorplan, pad ring, lane, constraints and settings, and with two fixes that
its first layout needed: every lane input keeps its antenna diode, and the
scan capture bench asserts the reset 5 ns after time zero (runs/chip_20.rst,
runs/chip_21.rst). It was signed off in chip_22 (runs/chip_22.rst).

Main is release 2.2 with its run records and its board timing sheet. The
link reset race bench was mended after release 2.1 (63afae2; `make
race-sweep`, which is not part of `make signoff`, needs that commit or a
later one). Its benches,
model and cases are those of the 100 MHz speed grade (release 3.0, sys_clk
10.0 ns, pix_clk up to 25 MHz, the link at 50 MHz; specification, section
13, Link load), run at 85 MHz; with the clocks at 10.0 and 40.0 ns, in a
scratch copy, they passed the sign-off's design and bench checks at both
levels on release 2.0's RTL (runs/chip_18.rst, runs/chip_19.rst). The
respin of the RTL, constraints and layouts for 100 MHz is not started.

| Release | Commit | Contents | Signed off in | Lock |
|---|---|---|---|---|
| 2.2 | 7999891 | 2.1 with the core supply ring's TopMetal2 lines 5 um apart (kit rule TM2.bR) and the check `make tm2-space` | chip_24 (wic_chip and wic_lane, release runs) | the lock of release 2.1, unchanged |
| 2.1 | 177ea7b | 2.0 with sys_error and the error interrupt formed from STATUS bits 2 to 0, the chip laid out again from RTL | chip_22 (wic_chip and wic_lane, release runs) | the lock of release 2.1: both limits files, both benches (the chip's checking the error pin), the cases and a tb/pending of four rows, which the commit's tb/pending drops |
| 2.0 | 24769c6 | power respin of 1.2 from RTL: clock gates in both levels, strip SRAM read strobe, both levels laid out again | chip_17 (wic_chip and wic_lane, release runs) | the lock of release 2.0: both limits files with their [power] tables, both benches, the cases and tb/pending |
| 1.2 | 2914d86 | 1.1 with the link reset asserted on lnk_clk edges, a metal-only ECO on 1.1's routed chip | chip_15 (wic_chip_link_reset and wic_lane, release runs) | the two limits files of commit 603b913 |
| 1.1 | 48a2747 | 1.0 with the tile check (trailer CRC, TILE_CHECK), an ECO on 1.0's routed chip | chip_13 (wic_chip_tile_crc and wic_lane) | the two limits files of commit 603b913 |
| 1.0 | 0d810b3 | the chip | chip_09 (wic_chip and wic_lane) | the two limits files of commit 603b913 |

Releases 1.0 to 1.2 are built from their own commits, each in a clean
clone with an empty build folder and with the lock of its time in the
sign-off's lock folder: the two limits files, signoff/wic_chip.limits.toml
(SHA-256 e014f8eced1d69ea...) and signoff/wic_lane.limits.toml
(98be471de411b621...), as that commit holds them, and nothing else. Then

    make signoff LANE_SIGNOFF_ARGS=--release LR_SIGNOFF_ARGS=--release      (2914d86, release 1.2)
    make signoff LANE_SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release     (48a2747, release 1.1)
    make signoff LANE_SIGNOFF_ARGS=--release CHIP_SIGNOFF_ARGS=--release    (0d810b3, release 1.0)

rebuild each release from RTL through its ECOs and sign it off, and `make
handoff RUN=chip_NN HANDOFF_RELEASE=1`, with `HANDOFF_LEVEL=link_reset` or
`tile_crc` for releases 1.2 and 1.1, collects its hand-off (runs/chip_15.rst,
runs/chip_13.rst, runs/chip_09.rst). Main keeps none of their ECO stages,
patches or sign-off levels: they run at the commits above. Releases 2.0
and 2.1 are built the same way from their own commits, 24769c6 and
177ea7b, each with the lock of its time (for 2.0 both limits files with
their [power] tables, both benches, the cases and tb/pending as that commit
holds them):

    make signoff LANE_SIGNOFF_ARGS=--release CHIP_SIGNOFF_ARGS=--release

Release 2.0's figures are in runs/chip_16.rst and runs/chip_17.rst; it was
signed off at 34.69 mW, and its hand-off is collected at e71e68f. Release
2.1's hand-off is collected at 16721a7.

### Targets

The figures are those of commit 7999891: its release run chip_24 (lane_25),
whose layouts equal those of chip_23 and lane_24. Apart from the TM2.bR
row, they equal release 2.1's (chip_22), whose layouts differ from them only
on the top metals: the clock arrivals are those taken in chip_21
(runs/chip_21.rst) and the link reset race sweep ran on chip_21's layout.
Release 2.0's (chip_17) are given for comparison.
Setup is timed at the slow corner (1.08 V, 125 C, maximum RC) and hold at
both it and the fast corner (1.32 V, -40 C, minimum RC), with 5% on-chip
variation in every mode; "flat" is the chip flat with its four lanes, pad
cells and metal fill.

| Target (requirements) | Limit | Release 2.2 (chip_24) | Release 2.0 (chip_17) |
|---|---|---|---|
| Chip-level sign-off with seal ring and fill | SIGNOFF PASS, no DRC waiver | PASS as release runs: chip with 31 checks, lane with 30; DRC and LVS with no waiver | PASS, release runs |
| Power on the workload, typical corner | at most 43.0 mW | 34.81 mW: pads 11.51, four lanes at 5.039, rest of the top 3.14 | 34.69 mW: pads 11.56, four lanes at 5.039, rest of the top 2.97 |
| Pad ring against the pad list and the inherited west edge | 0 misses | 64 pads, 4 corners, 308 fillers, 0 misses | the same |
| Core clock 85 MHz, setup, slow corner | slack >= 0 at 11.764 ns | lane +0.258 ns; chip +0.544 ns in func (+0.147 ns in shift, sign-off); flat +0.432 ns | lane +0.258, chip +1.533 (+0.605 in shift), flat +1.104 ns |
| Hold, slow and fast corners, every mode | slack >= 0 | lane +0.070 ns; chip +0.030 ns (sign-off, shift), +0.058 ns flat (fast, shift) | +0.070, +0.076, +0.069 ns |
| Strip read, one cycle, flat with fill | slack >= 0 | +0.432, +0.561, +0.733, +0.641 ns, lanes 0 to 3 | +1.596, +1.730, +1.716, +1.701 ns |
| Strip SRAM clocks ahead of the core's mean, after the tree | about 1.8 ns | 1.94 ns slow (SRAMs 2.06, core 3.99 ns), 0.86 ns fast | 1.77 ns slow, 0.79 ns fast |
| Pixel inputs, both corners, flat | 9 ns max, 2 ns min | +12.480 ns setup, +1.003 ns hold | +12.438, +0.902 ns |
| Stream outputs into 10 pF, flat | 8 ns to lnk_fclk, held 2 ns | lnk_d +0.713 ns setup, +1.193 ns hold | +1.430, +0.999 ns |
| lnk_ready, flat | input delay 9 ns | +8.392 ns setup, +0.240 ns hold | +8.352, +0.242 ns |
| SPI, flat | 40 ns in, 50 ns out | inputs +55.171 ns setup, +0.168 ns hold; spi_miso +34.651 ns | +55.052, +0.139, +34.882 ns |
| Link reset through reset arcs, flat, func | slack >= 0, no reset arc to a link pin | +15.116 ns setup, +0.774 ns hold (fast); no arc to a pin | +13.775, +0.729 ns |
| Flat timing, every budget, both corners | pass | passes in the func, shift and capture modes | passes |
| Scan shift at 25 MHz | every chain shifts | shift setup +0.147 ns (sign-off), +0.160 ns flat; four chains of 1,845 to 1,850 shifts, 0 mismatches | +0.605, +0.634 ns; the same chains |
| Full scan and clock gating | every register on a chain | 7,391 registers on four chains; 19 clock gates in each lane, 26 at the top | the same |
| Scan capture between domains | capture equals zero delay | 93 crossing flops, 0 bits differ and 0 timing check violations at both corners | the same |
| Error pin and interrupt in legal running | low unless OVERRUN, LINE_LEN or FIFO_OVF | every chip case run checks both pins against STATUS bits 2 to 0 with IRQ_EN[1] set | high at the full rate (SLOT_STALL) |
| Sustained rate and tiles | at most 4,096 cycles a tile, at least 128 tiles | 2,124 cycles, 128 tiles | the same |
| Stream against the model | bit for bit | every chip and lane run, RTL and gate netlists; the lane's outputs equal release 1.2's lane every cycle (make lane-match) | the same |
| Static IR drop, per rail | 3% (2% top, 1% lane) | VDD 0.21%, VSS 0.21%, both levels added | 0.21%, 0.21% |
| Supply grid current density | the technology LEF's DC limits | at most 0.45 of the limit (Metal2 to Metal5 at a pad's strap) | at most 0.45 |
| Kit rule TM2.bR: TopMetal2 space beside a line wider than 5 um over more than 50 um | at least 5 um | 0 markers (`make tm2-space`); the ring's TopMetal2 lines are 5 um apart | the ring's TopMetal2 lines 3 um apart, as in every release before 2.2; 2 markers on release 2.1's GDS |
| Signal layers | Metal1 to Metal5 | 10,424 signal nets; 36 signal ports on Metal5 | 9,991 |
| Square die, outline never grows | 3,430 um die; 810.24 x 468.72 um lane | 11,764,900 um2; 379,776 um2; the lane's LEF pins equal release 1.2's | the same |
| Utilisation at RTL freeze | 53% | 53.2% as specified, 43.5% flat | 53.1%, 43.5% |
| Global route, tightest area | no area above 100% | **107% east of lane 2 (open)**, no overflow, detailed routing clean | 93% |
| Hand-off | GDS with seal ring and fill, pad list with ring positions and bond order, board timing sheet | 20 files with their manifest, from both release sign-offs | 20 files (chip_17) |
| Coverage, both levels | 90% of lines and branches | lane 99.7% and 98.9%; chip 99.8% and 96.6% | lane the same; chip 99.6, 96.5 |
| Mutants, both levels | 26 of 30, 14 of 20 in control | lane 29 and 20 (19 by the locked bench alone); chip 29 and 18 | 29 and 20; 28 and 17 |

Cells: 5,488 logic cells at the top and 7,133 in each lane, 34,020 at all
levels (sign-off's count); 5,901 and 7,469 as synthesised, with 108 spare
gates at the top counted apart.

### Closed

- The fold: releases 1.1 and 1.2 are in rtl/, model/ and tb/, the model
  writes exactly the locked cases, and the lock is copied in unchanged.
- The levers measured on release 1.2 before anything was built: bank
  duties, the table gate by event, SRAM accesses, the kit's energies and
  each lane's power in the chip's workload by our own flat analysis
  (runs/power_1.2.rst; specification, section 11).
- RTL for power: 19 clock gates in the lane (free banks and the table gate
  split by update event), unused tile SRAM reads dropped and its write
  data held, 26 gates at the top, and the strip SRAMs' read strobe held low
  when no read is wanted. Every gate takes scan_en as its test enable.
- Layout: the lane with release 1.2's pins; at the top, spare gates placed
  by the flow in three channels, the hot spot east of lane 2 removed at its
  cause (partial blockages in front of the lanes' east pins), no buffer
  between synchroniser stages, the scan outputs held at 0 while scan_en is
  low, and the tree rebuilt below the gates within the strip read's latency
  plan.
- The flat timing times the link reset through the reset arcs of the
  link's flops; the check fails on release 1.1's routed chip.
- Release 2.0's release run chip_17 (both levels SIGNOFF PASS as release
  runs, power_mw 34.686 at most 43.0, every project check), its board timing
  sheet and its hand-off of 20 files.
- Review cases 15, 16 and 21 to 24 are in the review table, all met.
- The speed grade's benches on release 2.0's design (chip_19, lane_20;
  runs/chip_18.rst, runs/chip_19.rst): the chip bench's camera follows the
  core clock (four sys_clk periods and 2 ps; fastpix at 10.5/11.764 of a
  sys_clk period), so every run but fastpix applies 47.058 ns at 11.764 ns and 40.0 ns at
  10.0 ns; a full-rate run is judged with SLOT_STALL allowed and OVERRUN,
  LINE_LEN, FIFO_OVF and drops checked (review case 28). The twelve chip
  runs and six lane runs keep their names and checks.
- The model takes the core period; the blanking check runs at 11.764 and
  10.0 ns for 64- and 65-word tiles with the interface's per-line rule, the
  cases keep to the rules at both rates and CI compares them with a fresh
  generation (review case 27; model/README.rst, tests/cases/README.rst).
- Mutants: run spi checks TILE_CYCLES lane by lane and catches lane 3's
  tile count; case stall fills lane 2's payload FIFO with three words and
  catches lane 2's `u_pack.shift_data[50]`; the lane bench bounds the close
  of a tile that spends its budget and catches lane mutant 100, so the
  lane's extra bench is gone.
- The strip read window and the failing path classes of release 2.0's
  routed layouts at 10.0 ns (`make strip-window`, runs/window_2.0.rst;
  review cases 25 and 26 measured).
- The error pin: sys_error and the IRQ_EN[1] term of spi_irq follow
  OVERRUN, LINE_LEN and FIFO_OVF alone, so both stay low in legal running at
  the full rate, where SLOT_STALL is set in every strip. The locked chip
  bench checks both pins after every case run with IRQ_EN[1] set; its runs
  workload, config, lnkreset and ready failed on release 2.0's RTL and pass
  on the RTL and on both netlists (release 2.1, chip_22).
- Release 2.1's layout from RTL: the lane diodes are legalised with the
  channel's soft blockages lifted and joined again to their pins' nets after
  the repairs at global route (10 of 574 left out, where 130 were), which
  cleared the sign-off's antenna failure on lane 2's sd_data[21]; the scan
  capture bench no longer asserts the reset at time zero, where it broke
  two setup checks before any clock ran (runs/chip_20.rst).
- Kit rule TM2.bR: the core supply ring's TopMetal2 lines (south and north
  sides, 12 um wide) are 5 um apart, so the chip's GDS has no TopMetal2
  line within 5 um of a line wider than 5 um over a run of more than 50 um.
  `make tm2-space` checks it in `make signoff`: it fails with the two
  markers at (1715.04, 362.28) and (1715.04, 3066.18) on release 2.1's GDS,
  and passes on release 2.2's (runs/chip_23.rst, runs/chip_24.rst). Its
  eight small cases run in CI.
- The documents: the scan outputs' strobe, the top's clock gating, what
  OVERRUN and DROPS count, SLOT_STALL in normal running, the implied line
  end, the write delay of every register, the link reset pulse while
  lnk_clk stands, pix_clk stopping between frames and the pixel port's
  first frame after sys_rst_n (specification, sections 2, 3 and 13;
  interface document, Test timing, Pixel port, Stream link, register table).

### Open

- The margins of releases 2.1 and 2.2 are thinner than release 2.0's, though every limit
  holds: the chip's worst setup is +0.147 ns (shift mode, lnk_fclk; +0.605),
  its hold +0.030 ns (shift mode, fast corner, the SPI write toggle into its
  synchroniser; +0.076), and the flat strip read +0.432 to +0.733 ns (+1.596
  to +1.730). The new netlist placed differently: the core registers'
  clock arrives 0.42 ns later on average at the slow corner, the SRAMs' not
  (runs/chip_21.rst).
- The global route's tightest area is back east of lane 2, at 107% of what
  detailed routing can fill (93% in release 2.0), where the packer's cells
  cover 80 to 95% of the area after the repairs. The route ends with no
  overflow and detailed routing leaves no marker. A 50% density cap over
  the column east of the lanes made it 224% in the lanes' channels and was
  not kept (runs/chip_20.rst); no cure is in place.
- The link reset race sweep (`make race-sweep`) does not run in `make
  signoff`: on the first 2.0 layout the kit's flop model made
  u_core.u_pix_fifo.wr_gray[2] unknown on its scan input's setup check in
  the functional mode, where a chain passes into it from another domain,
  and the pixel FIFO then lost a frame's start. The sweep drops the scan
  inputs' checks from its delays, and on release 2.1's layout (chip_21)
  it finds no failing arrival at either corner (runs/chip_22.rst). It has
  not been run on release 2.2's layout, whose cells and signal wiring are
  release 2.1's. It covers one tile and one data
  pattern a step, no typical corner, and compares the stream with the
  chip's own tiles.
- The sign-off's power check counts an SRAM's pin conditions as
  independent. With A_REN now low when a bank is idle it books a strip
  SRAM at 0.024 mW, where the kit's energies and the access counts give
  about 0.26 mW, and it books 0.1 mW of the lane's write-data change where
  about 0.02 mW is real: about 1.3 mW counted in all, which leaves the chip
  near 36.0 mW by our estimate, still under 43.0. The sign-off also gives a
  quiet scan flop about twice the clock-pin power of the kit's table
  (runs/power_1.2.rst); this was not traced.
- Mutants that survive the sign-off's draw in chip_24 (as in chip_22): lane 13 and chip
  12, 90 and 92, each argued unreachable (tb/README.rst). Draws with other
  seeds leave survivors listed there, of which lane mutant 1
  (`lift_issue` never reset) and chip mutant 25 (the link's soft reset
  bypass in test mode) are not argued. The lane bench's bound on a tile's
  close is the specification's 50 cycles, looser than the 24 of the extra
  bench it replaces.
- Release 3.0's respin, measured on release 2.0 at 10.0 ns
  (runs/window_2.0.rst): the strip read window is empty by 0.053 ns, since
  every A_MEN and A_REN worst path starts at read select's `load_lane`, so
  the strobe must be shortened first (review case 26); the wavelet's
  lift_predict into `u_lift_b.seven_q` fails by 0.607 ns flat at 16
  endpoints, the strip read by 0.115 ns (lane 0), and the packer's
  `group_max_q` into `tile_cycles_max` by 0.018 ns; the lane timed alone
  reads 0.190 ns better than flat, and the lane's strip data budget must
  carry the SRAMs' clock lead (review case 25). `make lane-match` still
  compares every cycle with release 1.2's lane, which a pipelined lane
  cannot pass (review case 29).
- The scan capture check compares with the same simulator in zero delay and
  checks only direct flop-to-flop captures; memories read as X in it.
- Neither the flat timing nor the sign-off counts a bond pad's own
  capacitance to the substrate, about 0.1 pF (runs/chip_09.rst), and the
  kit's fast SRAM views are characterised at -55 C, not -40 C.
- The sign-off's own extraction ignores fill shapes; the flat timing
  carries it.
- The checks take the newest stage of each layout by date; after a rebuild
  that reproduces a stage's content, an earlier stage can be the newest.

### RTL freeze

Release 1.0's RTL was frozen at commit 9f47b59, with the die derived from
53% utilisation, as the specification counts it (section 10: the top's
cells, the top's SRAMs and the lanes' outlines over the core): 3.43 mm
square, with a core of 2,669.76 x 2,664.90 um. The outline does not grow.
Release 2.0's RTL is frozen at commit 095c233, the last commit that
changed rtl/, after its first full pass (chip_16 and lane_17). Release
2.1's RTL is frozen at commit db92fac, the error pin's mend, and release
2.2 keeps it.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | SystemVerilog of the chip; rtl/lane/ the coder lane; rtl/lib/ wrappers of SRAMs and clock cells |
| model/ | bit-exact reference model with decoder and its checks |
| tb/ | self-checking testbenches of the chip and the lane, and tb/pending, the list of open items |
| tests/cases/ | test inputs generated by the model |
| constraints/ | SDC of each level, by mode |
| flow/ | floorplan, power grid, scan, clock and repair scripts of each level |
| pads/ | the pad list: ring position, cell and package lead of every pad |
| signoff/ | sign-off configuration of each level and the locked limits |
| scripts/ | the project's own checks |
| tools/ | everything that names a specific tool: command lines, synthesis script, versions |
| runs/ | the table of layout runs and a record of each run that decided something |

## Tools

`signoff` is a required tool: it is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. The tools that run synthesis, layout,
simulation and equivalence checking are named in [tools/README.rst](tools/README.rst),
together with their versions. OpenROAD-flow-scripts and the IHP SG13G2 kit
are taken from the installation ($FLOW_HOME, $PDK_ROOT).

## Building

    make model            reference model checks
    make bench            both testbenches on the RTL
    make lane-signoff     the lane from RTL to GDS, then its sign-off
    make chip-gds         the chip from RTL to GDS with seal ring and fill
    make chip-signoff     the chip's sign-off
    make signoff          both levels from RTL to GDS, both sign-offs, then the project checks
    make race-sweep       the link reset race on the routed chip, delay-annotated at both corners
    make lane-match       the lane's RTL against release 1.2's, every output in every cycle
    make power-breakdown  power by group, unit, pad, SRAM and lane from the sign-off runs
    make handoff RUN=chip_NN        the hand-off views and their manifest, from the signed-off layouts
    make board-timing RUN=chip_NN   the board timing sheet's tables, from the flat timing
    make strip-window     the strip read window and failing classes of the routed layouts at 10.0 ns
    make tm2-space        the chip's GDS against the kit's rule TM2.bR (a step of make signoff)

Stages are redone when the content of their inputs changes, so a second
call repeats only the sign-offs and checks.

## Test command

    make ci

This is what `.ci/run` calls, with four threads (TOOL_THREADS=4). It runs
the model checks, compares the committed cases with a fresh generation and
runs the TM2.bR check on its eight small layouts (`make tm2-space-cases`).
At each level, one sign-off run then takes the lock, design, bench,
coverage and mutant checks, and the lane's outputs are compared with release
1.2's lane (`make lane-match`). The lane is taken through placement with its
floorplan, constraint and equivalence checks and its early sign-off. The
chip is laid out through placement, which needs the lane's timing views,
so the lane is also routed, and its early sign-off runs on the placed
layout: on synthesis's netlist the scan outputs still follow the lanes'
chains, which the layout's stitch holds with scan_en. CI leaves every whole
sign-off, the chip's layout and the project checks to `make signoff`.
