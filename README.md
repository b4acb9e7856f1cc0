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

Release 1.1's chip (`make eco-route-image` on the working build at
438a742, whose ECO inputs equal release 1.1's, run chip_13), is
[doc/img/wic_chip_tile_crc_layout.png](doc/img/wic_chip_tile_crc_layout.png):
the same layout with the cells that its ECO added marked in white, by the
link's output flops at the west pads, the link and CRC logic in the north
band, the packer's flops east of the lanes and the spares in the three
channels.

Release 1.2's chip (`make lr-route-image` on the working build at 175ecdf,
whose ECO inputs equal release 1.2's) is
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

**Release 1.2 is commit 2914d86, signed off: the lane and the chip
(`wic_chip_link_reset`) SIGNOFF PASS as release runs, every project check
passes, and the link reset race sweep finds no failing arrival at either
corner** (run chip_15, runs/chip_15.rst). It asserts the link reset on
lnk_clk edges (specification, section 14), as a metal-only ECO on release
1.1's routed chip: eleven pins reconnected, ten nets rerouted, one of
release 1.1's spare buffers used, and no cell added, removed, moved or
resized. The sign-off's frozen comparison keeps base layers, placement,
clock tree, ports, pins, pin order and outline against release 1.1's final
DEF, and `make lr-base-layers` finds the base layers of both GDS files
equal. Besides the synchroniser, the ECO moves the reset pins of the link's
output flops and of the sent count's step flag to the link's hard reset,
which the plan did not foresee: the race sweep of the first version showed
that lnk_valid's clear reached its pin 14 ns after lnk_fclk at the slow
corner, 2 ns past the interface's setup (design review, case R7;
runs/chip_14.rst). From a clean checkout of that commit with the locked
limits beside it and an empty build folder,

    make signoff LANE_SIGNOFF_ARGS=--release LR_SIGNOFF_ARGS=--release
    make board-timing HANDOFF_LEVEL=link_reset RUN=chip_15
    make power-breakdown
    make handoff RUN=chip_15 HANDOFF_LEVEL=link_reset HANDOFF_RELEASE=1

(the hand-off at the commit that holds the sheet, f433722) rebuilt
release 1.0's chip and release 1.1's ECO, each to its release's final DEF,
ran release 1.2's ECO, both sign-offs, the project checks and the race
sweep on both releases, and collected the hand-off. signoff/pending is
empty. Release 1.1's race, as measured on its routed chip, fails over 20.4
ns of arrivals at the slow corner and 12.9 ns at the fast one.

Every release was signed off against the same locked limits,
signoff/wic_chip.limits.toml (SHA-256 e014f8eced1d69ea...) and
signoff/wic_lane.limits.toml (98be471de411b621...), as last copied from
the locked copies at commit 603b913. The sign-off's lock check compared them with the locked copies
inside the release runs of release 1.0 (chip_09) and release 1.2 (chip_15).
In release 1.1's run (chip_13) the clone had no locked copies beside it and
the check read not applicable; run alone on that clone with them in place,
it passed for both levels.

**Release 1.1 is commit 48a2747, signed off: the lane and the chip
(`wic_chip_tile_crc`) SIGNOFF PASS as release runs, and every project check
passes** (run chip_13, runs/chip_13.rst). It adds the tile check
(specification, section 13) as an ECO on release 1.0's routed chip, and
steps the link's sent count when the formatter takes a tile's last nibble
(design review, case R7). From a clean checkout of that commit with an
empty build folder,

    make signoff LANE_SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release
    make board-timing HANDOFF_LEVEL=tile_crc RUN=chip_13
    make handoff RUN=chip_13 HANDOFF_LEVEL=tile_crc HANDOFF_RELEASE=1

(the hand-off at the commit that holds the sheet) rebuilt release 1.0's
chip as the ECO's start, with its final DEF equal to chip_09's, ran the ECO and both sign-offs and the project checks, and
collected the hand-off. The board timing sheet of that hand-off is
committed at f245821. One item stood in signoff/pending for it: a link
reset that arrives at the very edge where the formatter takes a tile's last
nibble still races with the sent count's step, which release 1.2 removes. An earlier release run of
the ECO, chip_12 at 11d8759, passed as well and was superseded before its
hand-off (runs/chip_12.rst). In chip_13 the sign-off's lock check read
not applicable, since the fresh clone had no locked limits beside it to
compare with; run alone on that clone with them in place, it passed for
both levels (runs/chip_13.rst).

**Release 1.0 is commit 0d810b3, signed off: both levels SIGNOFF PASS as
release runs, and every project check passes** (run chip_09,
runs/chip_09.rst). From a clean checkout of that commit, `make signoff`
with release sign-offs and `make handoff RUN=chip_09 HANDOFF_RELEASE=1`
rebuilt every level and collected the hand-off. At later commits, `make
signoff` builds release 1.0's chip only as the ECO's start, and `make
signoff-1.0` signs it off with its project checks as before.

The closure before it:
`make signoff` built both levels from a clean checkout of commit e22f4ac
with an empty build folder, signed them off whole and ran every project
check (run chip_08, runs/chip_08.rst). The chip (`wic_chip`) passed with 31
checks and nothing pending, DRC, LVS and the record of runs/signoff.csv
included, and the lane (`wic_lane`, run lane_11) with 30, the outline goals
of RTL freeze included. chip_08's layout equals chip_07's, the run that
made and rehearsed the closure items (runs/chip_07.rst).

The figures below are those of the release run (chip_09 and lane_12 at
0d810b3), which equal chip_08's; a row that names another run says so.
Setup is timed at the slow corner (1.08 V, 125 C, maximum RC) and hold at
both it and the fast corner (1.32 V, -40 C, minimum RC), with 5% on-chip
variation in every mode. The pin budgets' flat figures come from chip_09's layouts timed again at commit
bd9a899 ("chip_09, flat at bd9a899"), which extracts each signal port on its
bond pad as a point. The release's own flat timing put 0.39 pF of
extraction error on every pad's net and gave the same figures for every
path that passes no pad (runs/chip_09.rst). The commits between e22f4ac and
0d810b3 change documents and the hand-off scripts, which `make signoff`
does not run.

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

### Release 1.1 against release 1.0

Release 1.1 keeps the outline, ports, pins, pad ring, lanes and every cell
of release 1.0 in place; the rows above hold for it unless this table says
otherwise. Its figures are those of the release run chip_13 at commit
48a2747 (runs/chip_13.rst).

| Figure | Release 1.0 (chip_09) | Release 1.1 (chip_13) |
|---|---|---|
| Sign-off of the chip | wic_chip PASS, 31 checks, release | wic_chip_tile_crc PASS, 31 checks, release (lock run apart); the frozen comparison against chip_09 and the ECO's goals among them |
| Setup, sign-off, slow | +0.470 ns | +0.465 ns |
| Hold, sign-off, fast | +0.055 ns | +0.056 ns |
| Setup, flat with fill, slow | +0.341 ns (strip read, lane 2) | +0.340 ns (strip read, lane 2) |
| Hold, flat with fill, fast | +0.045 ns | +0.046 ns |
| Strip read, lanes 0 to 3, flat | +0.913, +1.080, +0.341, +0.362 ns | +0.911, +1.078, +0.340, +0.361 ns |
| Stream outputs, flat (lnk_d, lnk_valid) | +0.780, +1.094 ns | +0.647, +0.964 ns |
| lnk_fclk in the shift mode, flat | +1.088 ns | +1.074 ns |
| Scan chains | 1,833 to 1,838 shifts, 0 mismatches | 1,835 to 1,869 shifts (1.9% apart), 0 mismatches |
| Scan capture | 91 crossing flops, 0 bits differ | 92 crossing flops, 0 bits differ |
| Utilisation, as specified and flat | 53.0%, 43.3% (placement) | 53.3%, 43.6% (final layout) |
| Signal nets on Metal1 to Metal5 | 9,348 | 9,767 |
| Cells, synthesis; cell area | 5,559; 150,479 um2 | 5,822; 158,063 um2 |
| Routed wire | 1,223,640 um | 1,283,166 um |
| Power on the workload | 47.47 mW | 47.76 mW |
| ECO: cells added, removed, moved, resized | -- | 644, 129, 0, 0 (108 of the added are spares, 132 are repair buffers) |
| ECO: nets rerouted | -- | 1,104 |
| Tightest global-route area east of lane 2, routed again from scratch | 104% | 104% |
| Routed nets across y = 1,440 um, x = 2,887 to 2,923 um | 83 | 84 |

The stream outputs lose 0.13 ns to the ECO and keep +0.647 ns. New flops
stay off the output flops' clock leaf and scan links, but three new leaf
buffers hang on that leaf's parent net, clknet_4_0__f__00546_, whose driver
then takes 0.245 ns against 0.160 ns (runs/chip_13.rst; Open).

### Release 1.2 against release 1.1

Release 1.2 keeps every cell of release 1.1 in place; the rows above and
the table before this one hold for it unless this table says otherwise. Its
figures are those of the release run chip_15 at commit 2914d86
(runs/chip_15.rst).

| Figure | Release 1.1 (chip_13) | Release 1.2 (chip_15) |
|---|---|---|
| Sign-off of the chip | wic_chip_tile_crc PASS, 31 checks, release | wic_chip_link_reset PASS, 32 checks, release, lock included; frozen with base layers against chip_13 |
| Setup, sign-off, slow | +0.465 ns | +0.465 ns |
| Hold, sign-off, fast | +0.056 ns | +0.056 ns |
| Setup, flat with fill, slow | +0.340 ns | +0.340 ns (strip read, lane 2) |
| Hold, flat with fill, fast | +0.046 ns | +0.046 ns |
| Stream outputs, flat (lnk_d) | +0.647 ns | +0.647 ns |
| Link reset race, slow and fast corner | fails over 20.4 and 12.9 ns of arrivals | no failing arrival at either corner |
| Scan chains | 1,835 to 1,869 shifts, 0 mismatches | 1,835 to 1,869 shifts, 0 mismatches |
| Utilisation, as specified and flat | 53.3%, 43.6% | 53.3%, 43.6% |
| Signal nets on Metal1 to Metal5 | 9,767 | 9,768 |
| Routed wire | 1,283,166 um | 1,284,693 um |
| Power on the workload | 47.76 mW | 47.76 mW |
| ECO: pins reconnected, spares used | -- | 11, one sg13g2_buf_1 |
| ECO: cells added, removed, moved, resized | 644, 129, 0, 0 | 0, 0, 0, 0 |
| ECO: nets rerouted | 1,104 | 10, in the ECO's record and the sign-off |

### Project checks

`make signoff-1.0` (at commit 0d810b3, `make signoff`) runs these on
release 1.0's chip after the two sign-offs; their results in the release
run chip_09 (commit 0d810b3), equal to chip_08's:

| Check | Target | Result |
|---|---|---|
| Pad ring against the pad list, bond pads at their listed centres | `make chip-pads` | 64 pads placed, 4 corners, 308 fillers, 0 misses |
| Utilisation as specified, and flat | `make chip-utilisation` | 53.0%, 43.3% |
| Shift through every scan chain, final netlists | `make scan-shift` | four chains, 0 mismatches; lengths 1,833 to 1,838 |
| One capture between loads, with SDF delays at both corners | `make scan-capture` | 91 crossing flops, 0 bits differ from zero delay, no timing check violated |
| No control output unknown after reset | `make xcheck` | passes on the RTL and on the netlists |
| Flat timing with metal fill, all three modes and both corners, every port budget | `make flat-timing` | passes; worst setup +0.239 ns (shift, lnk_fclk), worst hold +0.045 ns |
| Static drop of both levels added, and grid current density | `make ir-em` | VDD 0.32%, VSS 0.33% (limit 3%); at most 0.69 of the current limit |
| Signal routing on Metal1 to Metal5 | `make signal-layers` | 9,348 signal nets; 36 signal ports on Metal5 |

The flat timing of chip_09's layouts at commit bd9a899, which extracts each
signal port on its bond pad as a point, also passes. Its worst setup is the
strip read's +0.341 ns, and lnk_fclk in the shift mode rises to +1.088 ns,
against the sign-off's +1.076 ns (runs/chip_09.rst).

Each was seen to fail on a bad input when it was written. Two probes are
not part of `make signoff`: a stricter copy of the kit's antenna deck, which
does not count a diode smaller than 0.16 um2 as protection, found no marker
in chip_05's GDS, and the kit's back-end deck run on each lane's window of
chip_07's GDS, with nothing taken as a black box, found no marker inside a
lane but the kit SRAM cell's off-grid Metal1 pins.

Release 1.2's chip takes them the same way (`make lr-checks`: `lr-pads`,
`lr-utilisation`, `lr-scan-shift`, `lr-scan-capture`, `lr-xcheck`,
`lr-flat-timing`, `lr-ir-em`, `lr-signal-layers`), with outputs in
build/eco/link_reset, and one more, `make lr-base-layers`, which compares
the base layers of its final GDS with release 1.1's: every instance of a
cell that draws below Metal1 and every base-layer shape of the top cell.
`make race-sweeps` then runs the link reset race on both releases' routed
chips at both corners; it passes when release 1.1's sweep measures a window
at each corner and release 1.2's finds no failing arrival. In the release
run chip_15 every one of them passed.

Release 1.1's chip takes the same checks on the ECO's final database and
DEF, its stitching report, its fill list and the patched RTL:
`make eco-pads`, `eco-utilisation`, `eco-scan-shift`, `eco-scan-capture`,
`eco-xcheck`, `eco-flat-timing`, `eco-ir-em` and `eco-signal-layers`, or
all of them with `make eco-checks`. Their outputs go to build/eco/tile_crc.
`make eco-ir-em` reads the whole sign-off run of wic_chip_tile_crc, so
`make eco-signoff` must have run first. `make signoff` runs the lane's
sign-off, the ECO (`make eco-gds`), that sign-off and these checks; in the
release runs chip_12 and chip_13 every one of them passed (runs/chip_13.rst).

### Closed

- Specification, interface and review table; reference model with decoder
  and its checks (`make model`); test cases generated from it.
- RTL of every unit, frozen; both testbenches pass on the RTL and on the
  netlists, coverage is above 99% at both levels, and the mutant bars are
  met at both levels. CI runs coverage at both levels.
- Lane: routed, GDS, abstract views written one corner a session, SIGNOFF
  PASS with its outline goal.
- Chip: pad ring from the pad list with each bond pad's centre and lead,
  floorplan by query, Metal5 straps over the SRAMs, lanes joined from
  TopMetal2, four scan chains through the lanes, routed with no router
  marker or antenna violation, seal ring and metal fill in the top cell,
  SIGNOFF PASS with nothing pending.
- Scan capture mode (review case R6): in the constraints, the sign-off, the
  flat timing and the layout flow's hold repair, and a capture cycle in the
  delay-annotated scan simulation.
- The signal ports are drawn on their bond pads' Metal5, so the routing
  check's top layer passes; the pending list is empty.
- The markers that the chip's deck reported inside the lanes are an
  artefact of the black-box cut, not shapes of the GDS (runs/chip_07.rst).
- Metal fill in the timing: the flat timing extracts both levels with the
  fill squares.
- The strip read's skew is planned: the strip SRAMs' clock is 1.8 ns early
  by constraint before the tree and the tree is built to it.
- Global route ends with no overflow, and `make chip-grt` fails otherwise.
- `make handoff` collects the hand-off views with their manifest, and
  `make board-timing` writes the board timing sheet's tables
  (doc/board_timing.rst).
- Release 1.1: the tile check's RTL, model and bench as patches in
  eco/tile_crc/ on a copy of release 1.0's sources; CI runs release 1.0's
  benches unchanged and the patched level's bench, coverage and mutants at
  the same bars; the ECO stage on release 1.0's routed chip
  (flow/wic_chip_tile_crc/); its sign-off configuration with the frozen
  comparison against release 1.0 and its own bounds; every project check
  on its chip; its release run (chip_13) and hand-off.
- Design review case R7 in release 1.1: the sent count steps when the
  formatter takes a tile's last nibble, and the patched bench's run
  lnkreset aims twelve link resets at a trailer's last nibble; it fails on
  the RTL without the fix. A race at that one edge stays (Open).
- The hot spot east of lane 2 is no tighter after the ECO: 104% routed
  again from scratch, as before it, and 84 routed nets across it against
  83 (`make eco-congestion`).

- Release 1.2: the synchronous link reset's RTL and bench as patches in
  eco/link_reset/, applied after eco/tile_crc/; the metal-only ECO stage on
  release 1.1's routed chip (flow/wic_chip_link_reset/) with its candidates
  routed and timed first; its sign-off configuration with the frozen
  comparison against release 1.1 and goals of zero cells added, removed,
  moved or resized; the base layers of both GDS files compared; every
  project check on its chip; its release run (chip_15) and hand-off.
- Design review case R7: the delay-annotated sweep measures release 1.1's
  race at both corners and finds no failing arrival on release 1.2, in
  `make signoff`; cases 17 to 20 of release 1.2's review are met
  (doc/design_review.rst).
- Power broken down by the sign-off's groups and by unit, with the output
  pads into the board's 10 pF, the top's clock tree, each SRAM and each lane
  on its own run and by its busy share of the chip's workload
  (specification, section 11; `make power-breakdown`).

### Open

- Release 1.1 and release 1.0 keep their link reset races: release 1.1
  fails over 20.4 ns of arrivals at the slow corner and 12.9 ns at the fast
  one (chip_14 and chip_15), and release 1.0 keeps the whole lnk_clk cycle
  after the last nibble's launch as its window. Release 1.2 has none.
- The race sweep covers one tile and one data pattern a step (byte budget
  16, trailer on, lnk_ready high around the step), the typical corner is
  not run, and the windows of a formatter that samples at the edge alone
  are read at 100 ps without bisection. It compares the stream with the
  chip's own tiles from the same run, not with the model. While frames load, the annotated runs of both releases report
  setup violations at u_core.u_strip_rd.strip_budget[1][3] at both
  corners. Its scan input comes from a pixel-domain flop on the chain
  (u_pix_rx.high_bits[5]), and the kit's flop model checks the scan input's
  setup and hold whether or not scan is enabled, so the check fires in the
  functional mode, where scan_en is low and the pin is not sampled. The
  sign-off gives that pin at least 9.47 ns of setup slack at the slow
  corner (chip_15). The flagged flop
  goes unknown in the simulation, and the tiles still come out whole.
- The sign-off and the flat timing leave reset-to-output arcs out. The ECO
  stage times the link reset's way through the sender's reset pins with
  them in; no other reset path is timed so.
- Release 1.2's output flops take the hard reset through a spare buffer
  whose input wire runs 732 um from the hard tree's root, and whose output
  runs 931 um to the flops, since no flop near the output pads is on the
  hard reset. The sign-off's slew, capacitance and recovery checks pass.
- The patched bench's config run makes only one link reset on an idle link,
  its latency checks see only resets that cut a tile in flight, and it
  takes the CTRL write's delay to the register as a whole number of sys_clk
  cycles, which holds in zero delay. Two passages of release 1.1's bench
  text, on falling-edge sampling and on a variant of lnkreset kept out of
  the list, are left as they were.
- Release 1.1's stream outputs lose 0.133 ns to the ECO in the flat timing
  (lnk_d +0.647 ns against +0.780 ns, lnk_valid +0.964 against +1.094):
  three new leaf buffers hang on the parent of the output flops' clock
  leaf. The ECO keeps new flops off that leaf, but not new leaf buffers off
  its parent.
- The patched bench's formatter takes each nibble 50 ps before the rising
  edge of lnk_fclk; release 1.0's bench, kept unchanged, takes it at the
  falling edge, so it sees only half of R7's window.
- At commits after release 1.1's hand-off, doc/board_timing.rst holds
  release 1.1's tables, so release 1.0's hand-off is taken at commit
  0d810b3.
- Release 1.0's hand-off (chip_09) carries the board timing sheet with
  chip_08's tables and a chip SPEF in which every signal pad's net holds
  0.39 pF from its port's 70 um square, an extraction error that made the
  sys_clk pad's input 0.42 ns slow at the slow corner. doc/board_timing.rst
  now holds chip_09's layouts timed at bd9a899 without it, and the next
  `make handoff` extracts the same way (runs/chip_09.rst).
- The sign-off's own extraction ignores fill shapes, so its slack is
  without fill; the flat timing carries it (fill costs 0.108 ns on the
  worst strip read).
- The tightest spot of the chip's global route, Metal4 east of lane 2, read
  105% of what detailed routing can fill in release 1.0's own global route
  (as rebuilt in run chip_13),
  and 104% when routed again from scratch; detailed routing leaves no
  marker there.
- Mutants that survive the sign-off's draw: two in the lane (10 and 15),
  two at release 1.0's chip (11 and 90), three at release 1.1's (11, 90
  and 95, run chip_13) and two at release 1.2's (11 and 90, run chip_15);
  tb/README.rst and the patched benches' READMEs give the reason each
  cannot change an output, 95 costing power only.
- The scan capture check compares with the same simulator in zero delay and
  checks only direct flop-to-flop captures against the source's old value;
  memories read as X in it, and no input pin changes at the capture edge.
- Neither the flat timing nor the sign-off counts a bond pad's own
  capacitance to the substrate, about 0.1 pF by the kit's layer
  capacitance. Put on every pad's net it would take at most 0.21 ns from a
  pin margin, the most from lnk_fclk in the shift mode (runs/chip_09.rst).
- The kit's SRAM views for the fast corner are characterised at -55 C,
  not -40 C, so hold into an SRAM is timed optimistically. We estimate the
  difference at about 0.04 ns, against a worst hold margin into an SRAM of
  +0.083 ns (specification, section 2; runs/chip_09.rst).

### RTL freeze

The RTL is frozen at commit 9f47b59, the last commit that changed rtl/.
The die derived from 53% utilisation, as the specification counts it
(section 10: the top's cells, the top's SRAMs and the lanes' outlines over
the core), is 3.43 mm square, with a core of 2,669.76 x 2,664.90 um; the
outline does not grow after this. The chip measures 53.1% by that count
and 43.4% flat (`make chip-utilisation`, chip_05). From here on an RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | SystemVerilog of the chip; rtl/lane/ the coder lane; rtl/lib/ wrappers of SRAMs and clock cells |
| model/ | bit-exact reference model with decoder and its checks |
| tb/ | self-checking testbenches of the chip and the lane |
| tests/cases/ | test inputs generated by the model |
| constraints/ | SDC of each level, by mode |
| flow/ | floorplan, power grid, scan, clock and repair scripts of each level |
| pads/ | the pad list: ring position, cell and package lead of every pad |
| signoff/ | sign-off configuration of each level, the locked limits, pending items |
| scripts/ | the project's own checks |
| tools/ | everything that names a specific tool: command lines, synthesis script, versions |
| runs/ | the table of layout runs and a record of each run that decided something |

## Tools

`signoff` is a required tool: it is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. Release 1.1's ECO stage also needs `z3`,
the SMT solver that proves its logic cones equal. The tools that run synthesis, layout,
simulation and equivalence checking are named in [tools/README.rst](tools/README.rst),
together with their versions. OpenROAD-flow-scripts and the IHP SG13G2 kit
are taken from the installation ($FLOW_HOME, $PDK_ROOT).

## Building

    make model            reference model checks
    make bench            both testbenches on the RTL
    make lane-signoff     the lane from RTL to GDS, then its sign-off
    make chip-gds         the chip from RTL to GDS with seal ring and fill
    make chip-signoff     the chip's sign-off
    make signoff          release 1.2 from RTL to GDS: the lane and its sign-off, release 1.0's
                          chip and release 1.1's ECO as the next ECO's start, release 1.2's
                          ECO, its sign-off, the project checks and the race sweep
    make signoff-1.1      release 1.1's chip signed off, with its project checks
    make signoff-1.0      release 1.0's chip signed off, with its project checks
    make eco-source       release 1.0's sources with the patches of eco/tile_crc/, in build/eco/tile_crc/src
    make eco-gds          release 1.1's chip: the ECO on release 1.0's routed chip, to GDS
    make eco-signoff      release 1.1's chip's sign-off (signoff/wic_chip_tile_crc.toml)
    make eco-checks       the project checks on release 1.1's chip
    make lr-source        release 1.1's patched sources with the patches of eco/link_reset/,
                          in build/eco/link_reset/src
    make lr-candidates    the candidate connections of release 1.2's ECO, routed and timed
    make lr-gds           release 1.2's chip: the metal-only ECO on release 1.1's routed chip
    make lr-signoff       release 1.2's chip's sign-off (signoff/wic_chip_link_reset.toml)
    make lr-checks        the project checks on release 1.2's chip
    make race-sweep RACE_RELEASE=1.1   the link reset race, delay-annotated, on a release's chip
                                       (race-sweeps: both releases)
    make power-breakdown  power by group, unit, pad, SRAM and lane from the sign-off runs
    make handoff RUN=chip_NN        the hand-off views and their manifest, from the signed-off layouts
                                    (HANDOFF_LEVEL=tile_crc for release 1.1's chip, link_reset
                                    for release 1.2's)
    make board-timing RUN=chip_NN   the board timing sheet's tables, from the flat timing

`make signoff` from a clean checkout took 83 minutes on 15 cores
(chip_08): the lane's layout and its sign-off in about 6 minutes, the
chip's synthesis and layout in about 10, 8.5 of them in the seal ring and
fill, the chip's sign-off in 57, most of it in DRC, and the project checks
in 10.
Stages are redone when the content of their inputs changes, so a second
call repeats only the sign-offs and checks.

Release 1.0 was built with

    make signoff LANE_SIGNOFF_ARGS=--release CHIP_SIGNOFF_ARGS=--release
    make handoff RUN=chip_09 HANDOFF_RELEASE=1

which took 76 minutes and put the hand-off and its manifest in
build/handoff/ (runs/chip_09.rst).

## Test command

    make ci

This is what `.ci/run` calls, with four threads (TOOL_THREADS=4). It runs
the model checks and compares the committed cases with a fresh generation.
At each level, one sign-off run then takes the lock, design, bench,
coverage and mutant checks. The lane is taken through placement with its
floorplan, constraint and equivalence checks and its early sign-off. The
chip's early sign-off runs on its synthesized netlist, which needs the
lane's timing views, so the lane is also routed. For release 1.1 it then
builds the patched copy (`make eco-source`), runs its model checks
(`make eco-model`) and release 1.1's bench on its RTL
(`wic_chip_tile_crc`: lock, design, bench). For release 1.2 it builds the
patched copy (`make lr-source`) and runs one sign-off run of
`wic_chip_link_reset` with the lock, design, bench, coverage and mutant
checks at the same bars. Then come the early sign-offs on the patched
netlists of both releases. Release 1.0's RTL keeps running release 1.0's
benches unchanged. CI leaves release 1.1's coverage and mutants to `make
signoff-1.1`, since its RTL and bench are released and unchanged, and
leaves every layout, sign-off and race sweep to the release run.

From a fresh clone at commit b4052ec, with a whole sign-off running beside
it, `.ci/run` took 11 minutes 6 seconds. The sign-off run of
`wic_chip_link_reset` took about 4 minutes of it (mutants 233 s, the bench
and coverage beside them), release 1.1's bench 28 s and release 1.0's chip
run 3 minutes 30 seconds. An earlier measurement, from commit 38dfd59 with
release 1.1's coverage and mutants in CI, follows.

At commit 38dfd59, with a whole sign-off running beside it, `.ci/run` took
20 minutes 33 seconds. The release 1.1 steps added
about 7 minutes to the 13 minutes 10 seconds measured at commit 26b1bd6:

| Step | Time |
|---|---|
| Model checks | 44 s |
| Committed cases against a fresh generation | 21 s |
| Lane sign-off run: lock, design, bench, coverage, mutants | 2 min 7 s |
| Chip sign-off run: lock, design, bench, coverage, mutants | 7 min 54 s |
| Lane through placement, its checks, equivalence and early sign-off | 52 s |
| Lane routing and views, chip synthesis, chip early sign-off | 1 min 12 s |
| Release 1.1: patched copy and its model checks | 39 s |
| Release 1.1: sign-off run of wic_chip_tile_crc (lock, design, bench, coverage, mutants) | 5 min 38 s on a quiet machine |
| Release 1.1: synthesis and early sign-off | about 40 s |

Coverage builds its own instrumented bench, which runs beside the plain
one, so the two sign-off runs took about a minute and a half longer than
without it (8 minutes 25 seconds at commit 603b913). The mutants take most
of each run.
