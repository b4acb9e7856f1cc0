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
and the ring of 64 pads with their bond pads.

The design is described in [doc/specification.rst](doc/specification.rst),
its pins, registers and stream in [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst) and the
hand-off in [doc/integration.rst](doc/integration.rst).

## Status

**Not signed off.** The lane (`wic_lane`) is signed off: SIGNOFF PASS at
commit d99a9ac (run lane_07). The chip (`wic_chip`) has had one whole
sign-off run, chip_02 at commit 8b73b08, which failed on shift-mode hold,
on the scan stitching against the RTL and on the metal density over the
lanes, and stands open on the top-layer rule (signoff/pending). The first two
are mended since, and the rebuilt chip
(chip_03, commit 59199ba) passes the sign-off's timing, equivalence, RTL,
crossing, structure and electrical checks run alone, and the project's flat
timing; its whole sign-off, with DRC and LVS, has not run.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock 85 MHz, setup, slow corner | slack >= 0 at 11.764 ns | lane +0.295 ns; chip +0.527 ns (sign-off), +0.598 ns flat | lane_07 d99a9ac; chip_03 59199ba |
| Hold, fast corner | slack >= 0 | lane +0.061 ns; chip +0.043 ns | lane_07; chip_03 |
| Strip read, SRAM clock to lane flop, one cycle | slack >= 0 | +0.598, +0.614, +0.750, +0.671 ns for lanes 0 to 3, flat, slow corner | chip_03 |
| Pixel, link, SPI budgets, both corners | requirements section 4 | every port budget met, flat and in sign-off | chip_03 |
| Scan shift at 25 MHz | slack >= 0; every chain shifts | met; four chains of 1,833 to 1,838 shifts pass | chip_03 |
| Sustained rate, per lane | at most 4,096 cycles a tile | 2,124 cycles, most of any tile | chip bench, chip_02 8b73b08 |
| Sustained tiles at full rate | at least 128 | 128 | chip bench, chip_02 8b73b08 |
| Stream against the model | bit for bit | 11 chip runs and 6 lane runs pass, RTL and gate netlists | chip_02 8b73b08; lane_07 d99a9ac |
| Static IR drop, per rail | 3% (2% top, 1% lane) | VDD 0.31%, VSS 0.33%, both levels added (`make ir-em`); grid current at most 0.68 of the LEF's limit | lane_07 with chip_02 |
| Signal layers | Metal1 to Metal5 | routed nets on Metal2 to Metal5; 36 bond pads on TopMetal2 (pending, tool) | chip_02, make signal-layers |
| Utilisation at RTL freeze | 53% | 53.1% as the specification counts it, 43.4% flat, on the 3.43 mm die (`make chip-utilisation`); RTL not yet frozen | chip_02 |
| Chip DRC, LVS with seal ring and fill | no marker, no waiver | LVS passed; DRC failed only the metal density of six 800 um windows over the lanes (M2Fil.h, M3Fil.h, M4Fil.h) | chip_02 8b73b08 |

Cell counts at the first synthesis (specification, section 1): the chip's own
logic 5,551 cells and each lane 7,687, so about 36,300 in all with four
lanes. Three lanes (about 28,600) would have come nearer the 31,000 estimate
but sustain only 15.9 Mpixel/s, below the required 21.25, so `NUM_LANES` is 4.

### Closed

- Specification, interface and review table; reference model with decoder
  and its checks (`make model`); test cases generated from it.
- RTL of every unit and both testbenches; the benches pass on the RTL and
  on the netlists, coverage passes at both levels (the lane 99.7% of lines
  and 99.6% of branches), and the mutant bars are met at both levels.
- Lane: routed, GDS, abstract views per corner, SIGNOFF PASS.
- Chip: pad ring from the pad list (`scripts/check_padring`), floorplan by
  query, power grid, four scan chains through the lanes, routed with no
  router marker or antenna violation, seal ring and metal fill in the top
  cell, LVS passed.
- Project checks: floorplan and scan targets (`scripts/check_floorplan.tcl`),
  utilisation (`scripts/utilisation`), scan shift and four-state reset
  simulations (`make scan-shift scan-shift-lane xcheck`), flat timing
  (`make flat-timing`), summed IR drop and grid current density
  (`make ir-em`), signal layers (`make signal-layers`).

### Open

- The chip's whole sign-off on chip_03, with DRC and LVS.
- The metal density over the column of lanes (signoff/pending): the deck
  takes the lanes as black boxes, and the top's fill over them falls short
  of 25% in six windows.
- The top-layer item of the chip's routing check (signoff/pending): the
  check counts the kit's bond pads as signal metal above Metal5.
- At placement, with ideal clocks, the chip's strip read reads -2.26 ns
  (chip_02), outside 5% of the period. It is designed on the useful skew of
  the clock tree (specification, section 10) and is met once the tree is
  built (+0.27 ns, chip_03) and flat after routing (+0.598 ns).
- RTL freeze, and `make signoff` from a clean checkout.
- Three mutants survive at the chip (chip_02) and two in the lane (lane_07);
  tb/README.rst lists them with the reason each is not caught.
- Three mutants survive at the chip (chip_02) and two in the lane (lane_07);
  tb/README.rst lists them with the reason each is not caught.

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

## Test command

    make ci

This is what `.ci/run` calls. It runs the model checks, compares the
committed cases with a fresh generation, runs the sign-off's lock, design,
bench and mutant checks at both levels, takes the lane through placement
with its floorplan, constraint and equivalence checks, and runs the early
sign-off of both levels. It took about 8 minutes on 8 cores.
