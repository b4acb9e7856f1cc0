# Chip top: synthesis with the lanes as macros, layout to placement, checks and sign-off

CHIP_BUILD    = build/wic_chip
CHIP_CONFIG   = flow/wic_chip/config.mk
CHIP_SDC      = constraints/wic_chip_func.sdc
CHIP_CAPTURE_SDC = constraints/wic_chip_capture.sdc
CHIP_MODES    = constraints/wic_chip_func.sdc constraints/wic_chip_shift.sdc $(CHIP_CAPTURE_SDC)
CHIP_SIGNOFF  = signoff/wic_chip.toml
CHIP_PADS     = pads/wic_chip_pads.tsv
CHIP_STAMPS   = $(CHIP_BUILD)/stamps
CHIP_REPORTS  = $(CHIP_BUILD)/reports

# The lane is synthesised and laid out on its own; the top reads its views
CHIP_LANE_LEF      ?= $(LANE_LEF)
CHIP_LANE_LIB_SLOW ?= $(LANE_LIB_SLOW)
CHIP_LANE_LIB_FAST ?= $(LANE_LIB_FAST)
CHIP_LANE_LIB_TYP  ?= $(LANE_LIB_TYP)
CHIP_RTL      = $(filter-out rtl/lane/%,$(wildcard $(call design_files,design.json)))
CHIP_SRAMS    = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
CHIP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
chip_libs = $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(FLOW_PLATFORM_DIR)/lib/sg13g2_io_$(2).lib \
            $(foreach m,$(CHIP_SRAMS),$(CHIP_SRAM_DIR)/lib/$(m)_$(3).lib) $(4)
CHIP_LIBS_SLOW = $(call chip_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C,$(CHIP_LANE_LIB_SLOW))
CHIP_LIBS_FAST = $(call chip_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C,$(CHIP_LANE_LIB_FAST))
CHIP_LEFS = $(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(FLOW_PLATFORM_DIR)/lef/sg13g2_io.lef $(FLOW_PLATFORM_DIR)/lef/bondpad_70x70.lef \
            $(foreach m,$(CHIP_SRAMS),$(CHIP_SRAM_DIR)/lef/$(m).lef) $(CHIP_LANE_LEF)
CHIP_LANE_VIEWS = $(CHIP_LANE_LEF) $(CHIP_LANE_LIB_SLOW) $(CHIP_LANE_LIB_FAST) $(CHIP_LANE_LIB_TYP)

.PHONY: chip-synth chip-floorplan chip-place chip-cts chip-def chip-reports chip-reports-cts chip-pads chip-pad-centres \
        chip-utilisation chip-early chip-signoff

# Synthesis
CHIP_SYNTH   = $(CHIP_BUILD)/synth
CHIP_NETLIST = $(CHIP_SYNTH)/wic_chip.v
CHIP_SYNTH_SETTINGS = SYN_TOP=wic_chip SYN_SOURCES='$(CHIP_RTL)' SYN_SDC=$(CHIP_SDC) \
  SYN_SDC_DIR=$(FLOW_SIGNOFF_DIR) SYN_LIBS='$(CHIP_LIBS_SLOW)' \
  SYN_LEFS='$(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef' \
  SYN_DONT_USE='$(FLOW_DONT_USE)' SYN_OUT=$(CHIP_SYNTH)

$(CHIP_STAMPS)/synth.stamp: $(CHIP_RTL) $(CHIP_SDC) tools/synth.tcl $(CHIP_LANE_LIB_SLOW)
$(CHIP_STAMPS)/synth.stamp: private STAMP_SETTINGS = $(CHIP_SYNTH_SETTINGS)

$(CHIP_NETLIST): $(CHIP_STAMPS)/synth.stamp
	rm -rf $(CHIP_SYNTH) && mkdir -p $(CHIP_SYNTH)
	$(CHIP_SYNTH_SETTINGS) SYN_THREADS=$(TOOL_THREADS) $(TOOL_SYNTH_RUN) > $(CHIP_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(CHIP_SYNTH)/synth.log; exit 1; }

chip-synth: $(CHIP_NETLIST)

# Layout on the stock flow, from the netlist to placement
CHIP_ORFS    = $(abspath $(CHIP_BUILD)/orfs)
CHIP_RESULTS = $(CHIP_ORFS)/results/ihp-sg13g2/wic_chip/base
CHIP_FLOW    = $(call TOOL_PNR_FLOW,$(CHIP_RESULTS)) DESIGN_CONFIG=$(abspath $(CHIP_CONFIG)) \
               WORK_HOME=$(CHIP_ORFS) CHIP_NETLIST=$(abspath $(CHIP_NETLIST)) CHIP_TREE_ARGS='$(TOOL_CHIP_TREE_ARGS)' \
               CHIP_LANE_LEF=$(abspath $(CHIP_LANE_LEF)) CHIP_LANE_LIB_SLOW=$(abspath $(CHIP_LANE_LIB_SLOW)) \
               CHIP_LANE_LIB_FAST=$(abspath $(CHIP_LANE_LIB_FAST)) CHIP_LANE_LIB_TYP=$(abspath $(CHIP_LANE_LIB_TYP))
CHIP_FLOORPLAN_HOOKS = $(addprefix flow/wic_chip/,pad_ring.tcl floorplan.tcl power_grid.tcl pad_supply.tcl \
                       scan_replace.tcl)
CHIP_PLACE_HOOKS     = $(addprefix flow/wic_chip/,global_place_post.tcl scan_stitch.tcl spares.tcl place_repair.tcl)

$(CHIP_STAMPS)/floorplan.stamp: $(CHIP_NETLIST) $(CHIP_SDC) $(CHIP_CONFIG) $(CHIP_FLOORPLAN_HOOKS) \
                                $(CHIP_PADS) $(CHIP_LANE_VIEWS)
$(CHIP_STAMPS)/floorplan.stamp: private STAMP_SETTINGS = $(CHIP_DIE_SIZE)

$(CHIP_RESULTS)/2_floorplan.odb: $(CHIP_STAMPS)/floorplan.stamp
	mkdir -p $(CHIP_RESULTS)
	cp $(CHIP_NETLIST) $(CHIP_RESULTS)/1_2_yosys.v
	cp $(CHIP_SDC) $(CHIP_RESULTS)/1_2_yosys.sdc
	$(CHIP_FLOW) $(if $(CHIP_DIE_SIZE),CHIP_DIE_SIZE=$(CHIP_DIE_SIZE)) do-1_synth do-floorplan

$(CHIP_STAMPS)/place.stamp: $(CHIP_RESULTS)/2_floorplan.odb $(CHIP_CONFIG) $(CHIP_PLACE_HOOKS)

$(CHIP_RESULTS)/3_place.odb: $(CHIP_STAMPS)/place.stamp
	$(CHIP_FLOW) do-place

$(CHIP_STAMPS)/cts.stamp: $(CHIP_RESULTS)/3_place.odb $(CHIP_CONFIG) $(CHIP_SDC) $(CHIP_CAPTURE_SDC) flow/wic_chip/cts.tcl
$(CHIP_STAMPS)/cts.stamp: private STAMP_SETTINGS = $(TOOL_CHIP_TREE_ARGS)

$(CHIP_RESULTS)/4_cts.odb: $(CHIP_STAMPS)/cts.stamp
	$(CHIP_FLOW) do-cts

chip-floorplan: $(CHIP_RESULTS)/2_floorplan.odb
chip-place: $(CHIP_RESULTS)/3_place.odb
chip-cts: $(CHIP_RESULTS)/4_cts.odb

# Layouts as DEF, for sign-off and the checks
CHIP_SESSION = CHIP_LEFS='$(abspath $(CHIP_LEFS))' CHIP_LIBS_SLOW='$(abspath $(CHIP_LIBS_SLOW))' \
  CHIP_LIBS_FAST='$(abspath $(CHIP_LIBS_FAST))' CHIP_REPORTS=$(CHIP_REPORTS) PLATFORM_DIR=$(FLOW_PLATFORM_DIR)

$(CHIP_BUILD)/wic_chip_%.def: $(CHIP_RESULTS)/%.odb flow/wic_chip/write_def.tcl
	CHIP_ODB=$< CHIP_DEF=$@ $(CHIP_SESSION) $(TOOL_PNR_RUN) flow/wic_chip/write_def.tcl \
	  > $(CHIP_BUILD)/write_def_$*.log 2>&1 || { tail -20 $(CHIP_BUILD)/write_def_$*.log; exit 1; }

chip-def: $(CHIP_BUILD)/wic_chip_3_place.def

# Timing at placement and after the clock tree, slow and fast corners, with the strip read per lane;
# after the tree also the clock arrivals at the SRAMs and lanes, and scan capture mode
chip-reports: $(CHIP_RESULTS)/3_place.odb
	mkdir -p $(CHIP_REPORTS)
	CHIP_ODB=$< CHIP_SDC=$(CHIP_SDC) $(CHIP_SESSION) $(TOOL_PNR_RUN) flow/wic_chip/report_place.tcl \
	  > $(CHIP_REPORTS)/report_place.log 2>&1 || { tail -20 $(CHIP_REPORTS)/report_place.log; exit 1; }
	@grep -h "^chip:" $(CHIP_REPORTS)/report_place.log

chip-reports-cts: $(CHIP_RESULTS)/4_cts.odb
	mkdir -p $(CHIP_REPORTS)
	CHIP_ODB=$< CHIP_SDC=$(CHIP_SDC) CHIP_CAPTURE_SDC=$(CHIP_CAPTURE_SDC) CHIP_TREE=1 $(CHIP_SESSION) \
	  $(TOOL_PNR_RUN) flow/wic_chip/report_place.tcl \
	  > $(CHIP_REPORTS)/report_cts.log 2>&1 || { tail -20 $(CHIP_REPORTS)/report_cts.log; exit 1; }
	@grep -h "^chip:" $(CHIP_REPORTS)/report_cts.log

# The pad ring against the pad list, on the routed layout where there is one, and the
# utilisation as the specification counts it
CHIP_PADS_DEF = $(if $(wildcard $(CHIP_RESULTS)/6_final.odb),$(CHIP_BUILD)/wic_chip_6_final.def,$(CHIP_BUILD)/wic_chip_2_floorplan.def)

chip-pads: $(CHIP_PADS_DEF)
	scripts/check_padring $(CHIP_PADS) $< --lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_io.lef \
	  --lef $(FLOW_PLATFORM_DIR)/lef/bondpad_70x70.lef

# The bond pads' centres into the pad list, from the pad ring as placed
chip-pad-centres: $(CHIP_BUILD)/wic_chip_2_floorplan.def
	scripts/pad_centres $(CHIP_PADS) $< --lef $(FLOW_PLATFORM_DIR)/lef/bondpad_70x70.lef

CHIP_UTILISATION_DEF ?= $(CHIP_BUILD)/wic_chip_3_place.def

chip-utilisation: $(CHIP_UTILISATION_DEF) $(LANE_PLACED_DEF)
	scripts/utilisation $< --lefs $(CHIP_LEFS) --lane-def $(LANE_PLACED_DEF) --lane-lefs $(LANE_LEFS)

# Sign-off's early checks: on the placed layout where there is one, else on the netlist
CHIP_EARLY_INPUT = $(if $(wildcard $(CHIP_RESULTS)/3_place.odb),$(CHIP_BUILD)/wic_chip_3_place.def,$(CHIP_NETLIST))

chip-early: $(CHIP_EARLY_INPUT)
	signoff run $(CHIP_SIGNOFF) -j $(TOOL_THREADS) --early $<

# Routing to GDS, on the stock flow with the routing settings of config_route.mk
CHIP_ROUTE_CONFIG = flow/wic_chip/config_route.mk
CHIP_LANE_GDS    ?= $(wildcard $(LANE_RESULTS)/6_final.gds)
CHIP_ROUTE_FLOW   = $(CHIP_FLOW) DESIGN_CONFIG=$(abspath $(CHIP_ROUTE_CONFIG)) \
                    CHIP_LANE_GDS=$(if $(CHIP_LANE_GDS),$(abspath $(CHIP_LANE_GDS)))
CHIP_ROUTE_INPUTS = $(CHIP_CONFIG) $(CHIP_ROUTE_CONFIG)
chip_log = $(CHIP_BUILD)/$(1).log

.PHONY: chip-grt chip-route chip-final chip-gds chip-fill-list chip-route-image

# Global route with timing repair and antenna diodes
$(CHIP_STAMPS)/grt.stamp: $(CHIP_RESULTS)/4_cts.odb $(CHIP_ROUTE_INPUTS) flow/wic_chip/global_route_setup.tcl \
                          flow/wic_chip/fastroute.tcl flow/wic_chip/lane_diodes.tcl flow/wic_chip/lane_diodes_post.tcl

# The router need not stop where a route ends with overflow, but it then writes
# that route's congestion report: the first route's, and one after each repair's
# incremental route. The stage fails on any of them, so that detailed routing
# starts from routes without overflow. Reports of an earlier run are removed first.
CHIP_GRT_REPORTS = $(addprefix $(CHIP_ORFS)/reports/ihp-sg13g2/wic_chip/base/congestion, \
                   .rpt _post_repair_design.rpt _post_repair_timing.rpt _post_recover_power.rpt \
                   _post_lane_diodes.rpt)

$(CHIP_RESULTS)/5_1_grt.odb: $(CHIP_STAMPS)/grt.stamp
	rm -f $(CHIP_GRT_REPORTS)
	$(CHIP_ROUTE_FLOW) do-5_1_grt > $(call chip_log,grt) 2>&1 || { tail -30 $(call chip_log,grt); exit 1; }
	@$(TOOL_GRT_SUMMARY) $(call chip_log,grt) | tail -2
	@left=""; for report in $(CHIP_GRT_REPORTS); do [ ! -f $$report ] || left="$$left $$report"; done; \
	  if [ -n "$$left" ]; then echo "chip-grt: overflow left at the end of a route, see$$left" >&2; \
	    rm -f $@; exit 1; fi; \
	  echo "chip-grt: every global route ends without overflow"

# Fillers, detailed route and antenna repair
$(CHIP_STAMPS)/route.stamp: $(CHIP_RESULTS)/5_1_grt.odb $(CHIP_ROUTE_INPUTS) flow/wic_chip/fill_rows.tcl

# The router ends with a warning where markers are left; the stage fails on
# any marker in its report and on any net that breaks an antenna rule.
CHIP_ROUTE_DRC = $(CHIP_ORFS)/reports/ihp-sg13g2/wic_chip/base/5_route_drc.rpt

$(CHIP_RESULTS)/5_route.odb: $(CHIP_STAMPS)/route.stamp
	$(CHIP_ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(call chip_log,route) 2>&1 \
	  || { tail -30 $(call chip_log,route); exit 1; }
	@grep -h -E "DRT-0199|ANT-000[12]" $(call chip_log,route) | tail -3
	@markers=$$(grep -c "violation type" $(CHIP_ROUTE_DRC)) || true; \
	  antennas=$$(grep -h "ANT-0002" $(call chip_log,route) | tail -1 | grep -o "Found [0-9]*" | grep -o "[0-9]*") || true; \
	  if [ "$$markers" != 0 ] || [ "$$antennas" != 0 ]; then \
	    echo "chip-route: $${markers:-no report of} router markers, $${antennas:-no count of} antenna nets" >&2; \
	    rm -f $@; exit 1; fi

# Final database, DEF, netlist and extraction
$(CHIP_STAMPS)/final.stamp: $(CHIP_RESULTS)/5_route.odb $(CHIP_ROUTE_INPUTS)

$(CHIP_RESULTS)/6_final.odb $(CHIP_RESULTS)/6_final.def &: $(CHIP_STAMPS)/final.stamp
	$(CHIP_ROUTE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(call chip_log,final) 2>&1 \
	  || { tail -30 $(call chip_log,final); exit 1; }

# GDS: the cells' layouts merged, then our seal ring and density fill in the top cell
CHIP_GDS = $(CHIP_RESULTS)/6_final.gds

$(CHIP_STAMPS)/gds.stamp: $(CHIP_RESULTS)/6_final.def $(CHIP_ROUTE_INPUTS) flow/wic_chip/seal_fill.py $(CHIP_LANE_GDS)
$(CHIP_STAMPS)/gds.stamp: private STAMP_SETTINGS = $(CHIP_LANE_GDS)

# Without the lane's GDS the merge leaves the lane's cell empty. The platform
# sets the cells that may be empty, so the lane is added on the command line.
CHIP_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|wic_lane

$(CHIP_GDS): $(CHIP_STAMPS)/gds.stamp
	$(CHIP_ROUTE_FLOW) $(if $(CHIP_LANE_GDS),,GDS_ALLOW_EMPTY='$(CHIP_GDS_EMPTY)') \
	  do-klayout_tech do-klayout do-klayout_wrap do-gds-merged > $(call chip_log,gds) 2>&1 \
	  || { tail -30 $(call chip_log,gds); exit 1; }
	mkdir -p $(CHIP_REPORTS)
	$(TOOL_GDS_SCRIPT) flow/wic_chip/seal_fill.py -rd input=$(CHIP_RESULTS)/6_1_merged.gds -rd output=$@ \
	  -rd def_file=$(CHIP_RESULTS)/6_final.def -rd lefs='$(abspath $(CHIP_LEFS))' \
	  -rd report=$(CHIP_REPORTS)/seal_fill.txt >> $(call chip_log,gds) 2>&1 \
	  || { rm -f $@; tail -30 $(call chip_log,gds); exit 1; }
	@cat $(CHIP_REPORTS)/seal_fill.txt

# Metal fill of the GDS as a list of squares, for the flat timing's extraction
CHIP_FILL_LIST = $(CHIP_BUILD)/wic_chip_fill.txt

$(CHIP_STAMPS)/fill_list.stamp: $(CHIP_GDS) flow/wic_chip/fill_list.py

$(CHIP_FILL_LIST): $(CHIP_STAMPS)/fill_list.stamp
	$(TOOL_GDS_SCRIPT) flow/wic_chip/fill_list.py -rd input=$(CHIP_GDS) -rd output=$@ \
	  > $(call chip_log,fill_list) 2>&1 || { rm -f $@; tail -20 $(call chip_log,fill_list); exit 1; }
	@cat $(call chip_log,fill_list)

chip-grt: $(CHIP_RESULTS)/5_1_grt.odb
chip-route: $(CHIP_RESULTS)/5_route.odb
chip-final: $(CHIP_BUILD)/wic_chip_6_final.def
chip-gds: $(CHIP_GDS) $(CHIP_BUILD)/wic_chip_6_final.def
chip-fill-list: $(CHIP_FILL_LIST)

# Whole sign-off of the chip on its GDS, final DEF and netlist; the lane's own whole run must
# stand under build/signoff (make lane-signoff). CHIP_SIGNOFF_ARGS takes --release or --record.
# The rule stands after CHIP_GDS, since make expands prerequisites where it reads them.
CHIP_SIGNOFF_CORES ?= 8
CHIP_SIGNOFF_ARGS  ?=

chip-signoff: $(CHIP_GDS) $(CHIP_BUILD)/wic_chip_6_final.def $(CHIP_NETLIST)
	signoff run $(CHIP_SIGNOFF) -j $(CHIP_SIGNOFF_CORES) $(CHIP_SIGNOFF_ARGS)

# Picture of the routed layout, from the merged GDS before the fill
chip-route-image: $(CHIP_GDS)
	GDS=$(CHIP_RESULTS)/6_1_merged.gds LAYER_PROPERTIES=$(FLOW_PLATFORM_DIR)/sg13g2.lyp \
	  IMAGE=$(CHIP_REPORTS)/wic_chip_route.png $(TOOL_GDS_SCRIPT) flow/route_image.py \
	  > $(CHIP_REPORTS)/route_image.log 2>&1 || { tail -20 $(CHIP_REPORTS)/route_image.log; exit 1; }
