# Roscoff-WIC

Roscoff-WIC is a wavelet image compressor for spacecraft imager electronics.
It takes a camera's 12-bit pixels on a DDR port, buffers them in strips of 16
rows, codes each 16x16 tile in one of four lanes (three-level integer 9/7
wavelet, then set partitioning in hierarchical trees into a byte budget) and
sends the coded tiles out on a four-bit stream link. It is built in IHP
SG13G2 for 85 MHz, with nine SRAMs, about 36,000 cells and 64 pads in a
64-lead ceramic quad flat pack, on a 3.43 mm square die.

<img src="doc/img/wic_chip_layout.png" width="420" alt="Routed chip: strip SRAMs west, output SRAM north-west, four lanes east, pad ring">

The picture is the routed chip of run chip_07 (`make chip-route-image`,
scaled to 560 pixels): the four strip SRAMs in two rows on the west, the
output SRAM in the north-west corner, the four lanes stacked on the east,
and the ring of 64 pads with their bond pads. The lane's own layout (run
lane_07, `make lane-route-image`, scaled to 1000 pixels) is
[doc/img/wic_lane_layout.png](doc/img/wic_lane_layout.png): its tile
SRAM along the north edge and the coder's logic below it.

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

Main is the line of release 2.0, a power respin of release 1.2 from RTL:
release 1.2's function bit for bit, the same outline, pad ring, floorplan,
lane outline and pins, clocks, modes and limits, at 43.0 mW or less on the
chip's workload at the typical corner, against release 1.2's 47.76 mW
(specification, section 11). The tile check and the synchronous link reset
of releases 1.1 and 1.2 are folded into rtl/, model/ and tb/, and the model
writes exactly the locked cases. Nothing of release 2.0 is signed off yet.
tb/pending lists what is open, each item with its figure; the sign-off reads
no other list.

| Release | Commit | Contents | Signed off in | Lock |
|---|---|---|---|---|
| 2.0 | (open) | power respin of 1.2 from RTL, both levels laid out again | -- | the lock of release 2.0: both limits files with their [power] tables, both benches, the cases and tb/pending |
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
patches or sign-off levels.

### Targets against release 1.2

Release 2.0 has no measured figure yet. The table gives release 1.0's
figures from its release run (chip_09 and lane_12 at 0d810b3); release
1.2, which kept every cell of 1.0 in place and added 644 by ECO, changed
only these: sign-off setup +0.465 ns and fast hold +0.056 ns, flat setup
+0.340 ns and hold +0.046 ns with fill, stream outputs +0.647 ns (lnk_d)
flat, scan chains of 1,835 to 1,869 shifts, utilisation 53.3% and 43.6%,
9,768 signal nets and 47.76 mW (chip_15). Setup is timed at the slow corner
(1.08 V, 125 C, maximum RC) and hold at both it and the fast corner
(1.32 V, -40 C, minimum RC), with 5% on-chip variation in every mode.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Chip-level sign-off with seal ring and fill | SIGNOFF PASS, no DRC waiver | chip PASS with 31 checks, lane with 30, both as release runs; DRC and LVS pass at both levels with no waiver, and the chip's GDS checked whole has no marker inside the lanes (own check, chip_07's GDS) | chip_09, lane_12 |
| Pad ring against the pad list and the inherited west edge | 0 misses | 64 pads placed, 4 corners, 308 fillers, 0 misses | chip_09 |
| Package, 64 leads | 16 pads a side: 36 signal, 16 core and 12 I/O supply | 22 inputs and 14 outputs; 8 VDD, 8 VSS, 6 IOVDD and 6 IOVSS; the pixel port and the link's pins but lnk_clk fill the west edge in the previous part's order | chip_09 |
| Clocks, mutually asynchronous | sys_clk 85 MHz from its pad, pix_clk up to 21.25 MHz, lnk_clk 50 MHz, spi_sclk 10 MHz; setup uncertainty 3% of each period, hold 50 ps | so constrained in every mode; the sign-off's constraint check holds periods, uncertainty, pin delays, drivers and loads at all three corners | chip_09 |
| Core clock 85 MHz, setup, slow corner | slack >= 0 at 11.764 ns | lane +0.295 ns; chip +0.470 ns (sign-off), +0.341 ns flat with fill | lane_12, chip_09 |
| Hold, slow and fast corners, every mode | slack >= 0 | slow: lane +0.260 ns, chip +0.194 ns (sign-off), +0.188 ns flat; fast: lane +0.061 ns, chip +0.055 ns (sign-off), +0.045 ns flat | lane_12, chip_09 |
| Strip read, SRAM clock to lane flop, one cycle | slack >= 0 | +0.913, +1.080, +0.341, +0.362 ns for lanes 0 to 3, flat with fill, slow corner | chip_09 |
| Strip read at placement, planned skew | within 5% of the period (-0.59 ns) | +1.132 to +1.245 ns | chip_07 |
| Pixel inputs, both corners | input delay 9 ns maximum, 2 ns minimum, to each edge of pix_clk | margins +12.384 ns setup, +0.985 ns hold, flat | chip_09, flat at bd9a899 |
| Stream outputs, both corners | output delay 8 ns to lnk_fclk, held 2 ns after it, into 10 pF | margins +0.780 ns setup, +1.188 ns hold, flat; +0.857 and +1.159 ns in the sign-off | chip_09, flat at bd9a899 |
| lnk_ready, both corners | input delay 9 ns | margins +8.317 ns setup, +0.288 ns hold, flat | chip_09, flat at bd9a899 |
| SPI, both corners | input delay 40 ns, output delay 50 ns | inputs +54.219 ns setup and +0.230 ns hold, spi_miso +34.823 ns setup, flat | chip_09, flat at bd9a899 |
| Board load | 10 pF on every output | every output timed into 10 pF, in the sign-off and flat | chip_09 |
| Flat timing with pad cells and extracted parasitics | every budget met at both corners | passes in the func, shift and capture modes at both corners | chip_09, and flat at bd9a899 |
| Scan shift at 25 MHz through the sys_clk pad | slack >= 0; every chain shifts | setup +1.076 ns (sign-off), +1.088 ns flat at bd9a899 (+0.239 ns in chip_09's flat timing); four chains of 1,833 to 1,838 shifts, 0 mismatches | chip_09 |
| Full scan and clock gating | every register on a chain | 7,343 registers on four chains, 1,239 at the top and 1,526 in each lane; ten clock gates in each lane, none at the top | chip_09 |
| Scan capture between domains | hold met; capture equals zero delay | capture hold +0.055 ns (fast); 91 crossing flops, 0 bits differ at both corners | chip_09 |
| Sustained rate, per lane | at most 4,096 cycles a tile | 2,124 cycles, most of any tile | chip_09 |
| Sustained tiles at full rate | at least 128 | 128 | chip_09 |
| Stream against the model | bit for bit | every chip and lane run passes, RTL and gate netlists | chip_09, lane_12 |
| Power on the workload, 85 MHz | (figure) | chip 47.47 mW with each lane's 7.12 mW | chip_09 |
| Static IR drop, per rail | 3% (2% top, 1% lane) | VDD 0.32%, VSS 0.33%, both levels added | chip_09 with lane_12 |
| Supply grid current density | within the technology LEF's DC limits | at most 0.69 of the limit, in pad E02's Metal2 to Metal5; the core's Metal1 rails at most 0.17 | chip_09 with lane_12 |
| Signal layers | Metal1 to Metal5 | 9,348 signal nets on Metal1 to Metal5; 36 signal ports on their bond pads' Metal5 | chip_09 |
| Supply layers | TopMetal1 and TopMetal2 for the core grid and ring | the top's ring and grid on TopMetal1 and TopMetal2, apart from the Metal1 rails and the Metal5 straps over the SRAMs' Metal4 pins (specification, section 11); no net above TopMetal2 | chip_09 |
| Square die, outline at RTL freeze, never grows | 3,430 um die; 810.24 x 468.72 um lane | 11,764,900 um2 (3,430 x 3,430 um); 379,776 um2 | chip_09, lane_12 |
| Utilisation at RTL freeze | 53% | 53.0% as the specification counts it, 43.3% flat | chip_09 |
| Hand-off | GDS with seal ring and fill, pad list with ring positions and bond order, board timing sheet | 20 files with their manifest, from both release sign-offs | chip_09 |
| Coverage, both levels | 90% of lines and branches | lane 99.7% and 99.6%; chip 99.6% and 99.5% | lane_12, chip_09 |

Cells: 5,179 logic cells at the top and 7,114 in each lane, 33,635 at all
levels (sign-off's count, synthesis buffers aside); 5,559 and 7,458 cells
as synthesised. Three lanes (about 26,500 cells) would have come
nearer the 31,000 estimate but sustain only 15.9 Mpixel/s, below the
required 21.25, so `NUM_LANES` is 4.

### Open

- Release 2.0 as a whole (tb/pending): the power goal of 43.0 mW, the
  measurement of release 1.2's levers, the RTL for power at both levels,
  the constraints for the new clock gates, both layouts, both sign-offs,
  every project check and the release run.
- The race sweep (`make race-sweep`) covers one tile and one data pattern
  a step (byte budget 16, trailer on, lnk_ready high around the step), the
  typical corner is not run, and the windows of a formatter that samples
  at the edge alone are read at 100 ps without bisection. It compares the
  stream with the chip's own tiles from the same run, not with the model.
  The kit's flop model checks a scan input's setup and hold with scan off,
  so the annotated runs flag u_core.u_strip_rd.strip_budget[1][3], whose
  scan input comes from a pixel-domain flop; the tiles still come out whole
  (runs/chip_15.rst).
- The sign-off leaves reset-to-output arcs out. The flat timing times the
  link reset's way from its synchroniser through the sender's reset pins to
  the output flops with them in, and fails where the soft reset reaches a
  link pin through a reset arc (it does on release 1.1's routed chip); no
  other reset path is timed so.
- Mutants that survive the sign-off's draw on release 1.2's RTL: two in
  the lane (10 and 15) and two at the chip (11 and 90); tb/README.rst gives
  the reason each cannot change an output.
- The scan capture check compares with the same simulator in zero delay and
  checks only direct flop-to-flop captures against the source's old value;
  memories read as X in it, and no input pin changes at the capture edge.
- Neither the flat timing nor the sign-off counts a bond pad's own
  capacitance to the substrate, about 0.1 pF by the kit's layer
  capacitance (runs/chip_09.rst).
- The kit's SRAM views for the fast corner are characterised at -55 C,
  not -40 C, so hold into an SRAM is timed optimistically, by about 0.04 ns
  by our estimate (specification, section 2).
- The sign-off's own extraction ignores fill shapes, so its slack is
  without fill; the flat timing carries it.
- The tightest spot of release 1.2's global route, Metal4 east of lane 2,
  read 104% of what detailed routing can fill when routed again from
  scratch (runs/chip_13.rst); release 2.0 is to remove it at its cause.

### RTL freeze

Release 1.0's RTL was frozen at commit 9f47b59, with the die derived from
53% utilisation, as the specification counts it (section 10: the top's
cells, the top's SRAMs and the lanes' outlines over the core): 3.43 mm
square, with a core of 2,669.76 x 2,664.90 um. The outline does not grow.
Release 2.0's RTL freeze is declared here after its first full pass.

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
                          and the link reset race sweep on the chip
    make power-breakdown  power by group, unit, pad, SRAM and lane from the sign-off runs
    make handoff RUN=chip_NN        the hand-off views and their manifest, from the signed-off layouts
    make board-timing RUN=chip_NN   the board timing sheet's tables, from the flat timing

Stages are redone when the content of their inputs changes, so a second
call repeats only the sign-offs and checks.

## Test command

    make ci

This is what `.ci/run` calls, with four threads (TOOL_THREADS=4). It runs
the model checks and compares the committed cases with a fresh generation.
At each level, one sign-off run then takes the lock, design, bench,
coverage and mutant checks. The lane is taken through placement with its
floorplan, constraint and equivalence checks and its early sign-off. The
chip's early sign-off runs on its synthesized netlist, which needs the
lane's timing views, so the lane is also routed. CI leaves every whole
sign-off, the chip's layout and the project checks to `make signoff`.
