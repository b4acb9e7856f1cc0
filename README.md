# Roscoff-WIC

Roscoff-WIC is a wavelet image compressor for spacecraft imager electronics.
It takes a camera's 12-bit pixels on a DDR port, buffers them in strips of 16
rows, codes each 16x16 tile in one of four lanes (three-level integer 9/7
wavelet, then set partitioning in hierarchical trees into a byte budget) and
sends the coded tiles out on a four-bit stream link. It is built in IHP
SG13G2 for 85 MHz, with nine SRAMs, about 36,000 cells and 64 pads in a
64-lead ceramic quad flat pack, on a 3.43 mm square die.

<img src="doc/img/wic_chip_layout.png" width="420" alt="Routed chip: strip SRAMs west, output SRAM north-west, four lanes east, pad ring">

The picture is the routed chip of run chip_02 (`make chip-route-image`,
scaled to 560 pixels): the four strip SRAMs in two rows on the west, the
output SRAM in the north-west corner, the four lanes stacked on the east,
and the ring of 64 pads with their bond pads. The lane's own layout (run
lane_07, `make lane-route-image`, scaled to 1000 pixels) is
[doc/img/wic_lane_layout.png](doc/img/wic_lane_layout.png): its tile
SRAM along the north edge and the coder's logic below it.

The design is described in [doc/specification.rst](doc/specification.rst),
its pins, registers and stream in [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst) and the
hand-off in [doc/integration.rst](doc/integration.rst).

## Status

**Not signed off: open on one item whose cause is in the sign-off command.**
`make signoff` built both levels from a clean checkout of commit fe4f1f5
and signed them off whole (runs/chip_05.rst). The lane (`wic_lane`, run
lane_09) passes: SIGNOFF PASS with 29 checks. The chip (run chip_05) failed
only DRC, on 85 places where small fill squares stood closer than the
filler space rule allows, besides the one pending item. The fill was mended
(commit f00b13c), the GDS made again from chip_05's routed database by the
same step, and the chip signed off whole again at that commit (run chip_06,
which also runs the bench's new stall run): SIGNOFF OPEN with 30 checks
passed, the pending item alone open, DRC and LVS passed (runs/chip_06.rst).

The pending item is the routing check's top layer, which counts the 36 bond
pads of the signal ports (TopMetal2) as signal metal above Metal5. It
stands in signoff/pending with a reason that starts with 'tool:', and
`make signal-layers` stands in for it: every routed signal wire and via is
on Metal1 to Metal5.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock 85 MHz, setup, slow corner | slack >= 0 at 11.764 ns | lane +0.295 ns; chip +0.527 ns (sign-off), +0.598 ns flat | lane_09, chip_06; flat chip_05 |
| Hold, fast corner | slack >= 0 | lane +0.061 ns; chip +0.043 ns (sign-off), +0.063 ns flat | lane_09, chip_06; flat chip_05 |
| Strip read, SRAM clock to lane flop, one cycle | slack >= 0 | +0.598, +0.614, +0.750, +0.671 ns for lanes 0 to 3, flat, slow corner | chip_05 |
| Pixel, link, SPI budgets, both corners, both modes | requirements section 4 | every port budget met, flat and in sign-off | chip_06 |
| Scan shift at 25 MHz | slack >= 0; every chain shifts | met; four chains of 1,833 to 1,838 shifts, lengths within 0.3% | chip_06 (timing), chip_05 (shift) |
| Sustained rate, per lane | at most 4,096 cycles a tile | 2,124 cycles, most of any tile | chip_06 |
| Sustained tiles at full rate | at least 128 | 128 | chip_06 |
| Stream against the model | bit for bit | every chip and lane run passes, RTL and gate netlists | chip_06, lane_09 |
| Power on the workload, 85 MHz | (figure) | chip 47.16 mW with each lane's 7.12 mW | chip_06 |
| Static IR drop, per rail | 3% (2% top, 1% lane) | VDD 0.31%, VSS 0.33%, both levels added; grid current at most 0.68 of the LEF's limit | chip_05 with lane_09 |
| Signal layers | Metal1 to Metal5 | routed signal nets on Metal2 to Metal5; 36 bond pads on TopMetal2 (pending, tool) | chip_05 |
| Utilisation at RTL freeze | 53% | 53.1% as the specification counts it, 43.4% flat, 3.43 mm die | chip_05 |
| DRC and LVS with seal ring and fill | no marker, no waiver | lane passed; chip passed, fill density over the lanes 29.5% of Metal2 at the lowest window (estimate) | lane_09, chip_06 |
| Coverage, both levels | 90% of lines and branches | lane 99.7% and 99.6%; chip 99.6% and 99.5% | lane_09, chip_06 |

Cells: 5,189 logic cells at the top and 7,114 in each lane, 33,645 at all
levels (sign-off's count, synthesis buffers aside); 5,565 and 7,458 cells
as synthesised. Three lanes (about 26,500 cells) would have come nearer the
31,000 estimate but sustain only 15.9 Mpixel/s, below the required 21.25, so
`NUM_LANES` is 4.

### Project checks

`make signoff` runs these after the two sign-offs; their results on the
clean build of chip_05:

| Check | Target | Result |
|---|---|---|
| Pad ring against the pad list and the west-edge order | `make chip-pads` | 64 pads placed, 4 corners, 308 fillers, 0 misses |
| Utilisation as specified, and flat | `make chip-utilisation` | 53.1%, 43.4% |
| Shift through every scan chain, final netlists | `make scan-shift` | four chains, 0 mismatches; lengths 1,833 to 1,838 |
| No control output unknown after reset | `make xcheck` | passes on the RTL and on the netlists |
| Flat timing, both netlists with extracted parasitics, both modes and corners, every port budget | `make flat-timing` | passes; worst setup +0.598 ns, worst hold +0.063 ns |
| Static drop of both levels added, and grid current density | `make ir-em` | VDD 0.31%, VSS 0.33% (limit 3%); at most 0.68 of the current limit |
| Signal routing on Metal1 to Metal5 | `make signal-layers` | 9,435 signal nets; 36 bond pads on TopMetal2 |

Each was seen to fail on a bad input when it was written. A probe with a
stricter copy of the kit's antenna deck, which does not count an antenna
diode as protection unless it is larger than 0.16 um2, found no marker in
the chip's GDS (chip_05's layout). It is not part of `make signoff`.

### Closed

- Specification, interface and review table; reference model with decoder
  and its checks (`make model`); test cases generated from it.
- RTL of every unit, frozen; both testbenches pass on the RTL and on the
  netlists, coverage is above 99% at both levels, and the mutant bars are
  met at both levels.
- Lane: routed, GDS, abstract views written one corner a session, SIGNOFF
  PASS from a clean checkout.
- Chip: pad ring from the pad list, floorplan by query, Metal5 straps over
  the SRAMs, lanes joined from TopMetal2, four scan chains through the
  lanes, routed with no router marker or antenna violation, seal ring and
  metal fill in the top cell. Its whole sign-off passes every check but the
  pending one.
- The metal density over the column of lanes (chip_02): the top's fill now
  adds 2 um and 1 um squares where 4 um ones find no room.
- `make signoff` rebuilds every level from a clean checkout and runs the
  sign-off of both and the project checks.

### Open

- The routing check's top layer at the chip (signoff/pending, 'tool:').
  The check counts a port's bond pad as signal metal; the requirement
  concerns signal routing, which `make signal-layers` holds to Metal5.
- chip_06 is a whole sign-off of the chip at f00b13c on chip_05's routed
  database with the GDS made again; `make signoff` itself last ran whole
  at fe4f1f5 (chip_05). The project checks' figures above are chip_05's;
  the layout they read is the one chip_06 signed off.
- The chip-level deck reports Metal2 width and space markers (44) and
  minimum-area markers on Metal2 to Metal5 inside the lanes, which the
  sign-off takes as black boxes and does not count; the lane's own DRC
  passes (lane_09). Their cause has not been traced.
- Two mutants survive at the chip (chip_06: 29 of 30 caught, control 19 of
  20) and one in the lane; tb/README.rst gives the reason each cannot
  change an output. The chip's stall run (commit 54ccbf4) kills the lane 2
  payload FIFO mutant that chip_05 still listed.
- At placement, with ideal clocks, the chip's strip read reads -2.26 ns
  (chip_02), outside 5% of the period. It is designed on the useful skew of
  the clock tree (specification, section 10), and is met once the tree is
  built (+0.27 ns, chip_03) and flat after routing (+0.598 ns).
- Metal fill is not part of any extraction: neither the sign-off's nor the
  flat timing sees the coupling of the fill squares, which stand 0.5 um or
  more from the lanes' wires.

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

`make signoff` from a clean checkout took about 1 hour 50 minutes on 15
cores (chip_05): the lane's layout and its sign-off in about 10 minutes
each, the chip's layout in about 15, 11 of them in the fill, the chip's
sign-off in 83, most of it in DRC, and the project checks in a few minutes.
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
lane's timing views, so the lane is also routed.

From a fresh clone at commit 26b1bd6, `.ci/run` took 13 minutes 10 seconds:

| Step | Time |
|---|---|
| Model checks | 44 s |
| Committed cases against a fresh generation | 21 s |
| Lane sign-off run: lock, design, bench, coverage, mutants | 2 min 7 s |
| Chip sign-off run: lock, design, bench, coverage, mutants | 7 min 54 s |
| Lane through placement, its checks, equivalence and early sign-off | 52 s |
| Lane routing and views, chip synthesis, chip early sign-off | 1 min 12 s |

Coverage builds its own instrumented bench, which runs beside the plain
one, so the two sign-off runs took about a minute and a half longer than
without it (8 minutes 25 seconds at commit 603b913). The mutants take most
of each run.
