# Chip top from the clock tree to GDS: the stages up to the tree as in config.mk, then routing

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHIP_FLOW_DIR)/lane_diodes_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
# Plain fill only: the decap cells break rule M1.b. The fillers go in before
# detailed routing, so the router sees them, and only near the cells; the
# flow's own filler step after routing is left out. Diodes that antenna
# repair adds after routing get their fillers in a second pass.
export CHIP_FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
export CHIP_FILL_REACH = 5.0
export FILL_CELLS =
export PRE_DETAIL_ROUTE_TCL  = $(CHIP_FLOW_DIR)/fill_rows.tcl
export POST_DETAIL_ROUTE_TCL = $(CHIP_FLOW_DIR)/fill_rows.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# GDS
# The SRAMs and the lane are merged from their own layouts (the lane's is
# given by the chip's make file, CHIP_LANE_GDS).
CHIP_LANE_GDS ?=
export ADDITIONAL_GDS = $(foreach m,$(CHIP_SRAMS),$(CHIP_SRAM_DIR)/gds/$(m).gds) $(CHIP_LANE_GDS)
