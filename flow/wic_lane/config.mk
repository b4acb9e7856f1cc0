# Coder lane on OpenROAD-flow-scripts

LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANE_ROOT     := $(abspath $(LANE_FLOW_DIR)/../..)

export DESIGN_NAME     = wic_lane
export DESIGN_NICKNAME = wic_lane
export PLATFORM        = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(LANE_ROOT)/build/wic_lane/synth/wic_lane.v
export SDC_FILE            = $(LANE_ROOT)/constraints/wic_lane.sdc
export LANE_SDC            = $(SDC_FILE)

# Tile SRAM, in every corner
LANE_SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
export LANE_SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(LANE_SRAM).lef
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(PLATFORM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(PLATFORM_DIR)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(PLATFORM_DIR)/lib/$(LANE_SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Floorplan
#
# The tile SRAM (784.48 x 64.36 um) spans the lane, so it sets the width: 1,636 sites of
# 0.48 um (785.28 um) of core and 12.48 um each side for the supply ring, 810.24 um in all.
# Logic rows sit south of the SRAM and its 40 um halo. The lane's RTL synthesises to about
# 7,500 cells and 129,000 um2 of logic; scan flops, the clock tree and repair add about 30%,
# so 167,000 um2 at placement. At 65% that needs 257,000 um2, 88 rows of 785.28 x 3.78 um.
# With the SRAM and its halo (104.36 um) above them the core is 116 rows (438.48 um) from
# the row grid at 15.12 um, and the die is 468.72 um high, against the plan's 420.
export DIE_AREA  = 0 0 810.24 468.72
export CORE_AREA = 12.48 15.12 797.76 453.6
export LANE_MACRO_HALO = 40
export MACRO_PLACE_HALO = 40 40
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(LANE_FLOW_DIR)/rows.tcl
export MAKE_TRACKS = $(LANE_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(LANE_FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl

# Pins: set by side before the pin placer, after a first global placement
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/pins.tcl

# Scan: flops swapped after the floorplan, segments stitched after the first global placement
export LANE_SCAN_SEGMENTS = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW_DIR)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.68
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree: the kit's fanout limit of 8 binds the leaves too. The skew bound keeps the
# tree builder from spending skew on timing, which pushes registers at the ports away from
# the mean arrival that their budgets count from.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.2
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Routing, with timing and antenna repair on the global routes
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/global_route.tcl

# Fillers: plain fill cells only, since decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Layout of the tile SRAM for the GDS
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(LANE_SRAM).gds

export SKIP_REPORT_METRICS = 1
