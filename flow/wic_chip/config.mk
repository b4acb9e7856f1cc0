# Chip top on OpenROAD-flow-scripts

CHIP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHIP_ROOT     := $(abspath $(CHIP_FLOW_DIR)/../..)

export DESIGN_NAME     = wic_chip
export DESIGN_NICKNAME = wic_chip
export PLATFORM        = ihp-sg13g2

# Netlist and constraints
# The flow times the functional mode; shift mode is judged by sign-off.
CHIP_NETLIST ?= $(CHIP_ROOT)/build/wic_chip/synth/wic_chip.v
export SYNTH_NETLIST_FILES = $(CHIP_NETLIST)
export SDC_FILE            = $(CHIP_ROOT)/constraints/wic_chip_func.sdc
export CHIP_SDC            = $(SDC_FILE)
export CHIP_SCAN_FREE      = 1

# Macros: strip and output SRAMs from the kit, and the coder lane's abstract
CHIP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHIP_SRAMS    = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
# The lane's views are given by the chip's make file (CHIP_LANE_LEF, CHIP_LANE_LIB_*)
export ADDITIONAL_LEFS      = $(foreach m,$(CHIP_SRAMS),$(CHIP_SRAM_DIR)/lef/$(m).lef) $(CHIP_LANE_LEF)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(CHIP_SRAMS),$(CHIP_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(CHIP_LANE_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(CHIP_SRAMS),$(CHIP_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(CHIP_LANE_LIB_FAST)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(CHIP_SRAMS),$(CHIP_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(CHIP_LANE_LIB_TYP)
export CORNERS = slow fast

# Die and core
# The die is square. From the die edge: seal ring and its spacing 70 um, bond
# pad 70 um, pad cell 180 um and a 60 um channel for the core ring and the
# pads' supply connections, 380 um in all. The die size comes from the
# specification's floorplan section (3.43 mm for 53% utilisation with the
# 468.72 um lane); CHIP_DIE_SIZE overrides it for trials.
export CHIP_DIE_SIZE    ?= 3430
export CHIP_SEAL_OFFSET  = 70
export CHIP_BOND_PAD     = 70
export CHIP_PAD_LENGTH   = 180
export CHIP_CORE_MARGIN  = 380
CHIP_CORE_END = $(shell echo $$(( $(CHIP_DIE_SIZE) - $(CHIP_CORE_MARGIN) )))
export DIE_AREA  = 0 0 $(CHIP_DIE_SIZE) $(CHIP_DIE_SIZE)
export CORE_AREA = $(CHIP_CORE_MARGIN) $(CHIP_CORE_MARGIN) $(CHIP_CORE_END) $(CHIP_CORE_END)

# Pad ring
export CHIP_PAD_LIST  = $(CHIP_ROOT)/pads/wic_chip_pads.tsv
export FOOTPRINT_TCL  = $(CHIP_FLOW_DIR)/pad_ring.tcl
export DONT_BUFFER_PORTS = 1

# Floorplan
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW_DIR)/floorplan.tcl
# The halos and channel blockages are drawn by floorplan.tcl, not by the macro placer
export MACRO_PLACE_HALO    = 0 0
export CHIP_MACRO_HALO     = 40
export CHIP_STRIP_CHANNEL  = 150
# Between the strip block and the lanes the strip data turn north and south to
# every lane's west pins, upright on Metal2 and Metal4 only. At a halo's 40 um
# global routing overflowed there by 2,500 tracks; 80 um leave none.
export CHIP_LANE_CHANNEL   = 80
# In front of each lane's east pins, the reach and the cell density in percent
export CHIP_LANE_PIN_REACH   = 60
export CHIP_LANE_PIN_DENSITY = 30
export PDN_TCL             = $(CHIP_FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL        = $(CHIP_FLOW_DIR)/pad_supply.tcl
export MAKE_TRACKS         = $(CHIP_FLOW_DIR)/make_tracks.tcl

# Scan: flops swapped after the floorplan, chains stitched after global placement,
# where the spare gates are placed too
export CHIP_SCAN_CHAINS     = 4
export POST_FLOORPLAN_TCL   = $(CHIP_FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(CHIP_FLOW_DIR)/global_place_post.tcl

# Placement
export PLACE_DENSITY         = 0.60
export POST_DETAIL_PLACE_TCL = $(CHIP_FLOW_DIR)/place_repair.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5

# Clock tree: the kit's fanout limit of 8 binds the leaves too. The tree is
# built to the clock latencies that the constraints plan on pins, with its
# other skew bounded (CHIP_TREE_ARGS, given by the chip's make file). Repair
# follows in the hook, in functional and scan capture mode.
export CTS_CLUSTER_SIZE   = 8
CHIP_TREE_ARGS ?=
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  $(CHIP_TREE_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CHIP_FLOW_DIR)/cts.tcl
export CHIP_CAPTURE_SDC       = $(CHIP_ROOT)/constraints/wic_chip_capture.sdc
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.0

export SKIP_REPORT_METRICS = 1
