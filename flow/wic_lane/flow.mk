# Coder lane: synthesis, layout to placement, checks and views for the chip

lane_default_goal := $(.DEFAULT_GOAL)

LANE_BUILD   = build/wic_lane
LANE_DESIGN  = designs/wic_lane.json
LANE_RTL    ?= $(call design_files,$(LANE_DESIGN))
LANE_SDC     = constraints/wic_lane.sdc
LANE_MODES   = constraints/wic_lane_func.sdc constraints/wic_lane_shift.sdc
LANE_CONFIG  = flow/wic_lane/config.mk
LANE_SIGNOFF = signoff/wic_lane.toml
LANE_SRAM    = RM_IHPSG13_1P_64x64_c2_bm_bist
LANE_STAMPS  = $(LANE_BUILD)/stamps
LANE_REPORTS = $(LANE_BUILD)/reports

# Views of the routed lane for the chip
LANE_LEF      = $(LANE_BUILD)/abstract/wic_lane.lef
LANE_LIB_SLOW = $(LANE_BUILD)/abstract/wic_lane_slow.lib
LANE_LIB_FAST = $(LANE_BUILD)/abstract/wic_lane_fast.lib
LANE_LIB_TYP  = $(LANE_BUILD)/abstract/wic_lane_typ.lib

LANE_LEFS = $(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(FLOW_PLATFORM_DIR)/lef/$(LANE_SRAM).lef
lane_libs = $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(FLOW_PLATFORM_DIR)/lib/$(LANE_SRAM)_$(2).lib
LANE_LIBS_SLOW = $(call lane_libs,slow_1p08V_125C,slow_1p08V_125C)
LANE_LIBS_FAST = $(call lane_libs,fast_1p32V_m40C,fast_1p32V_m55C)
LANE_LIBS_TYP  = $(call lane_libs,typ_1p20V_25C,typ_1p20V_25C)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-fill lane-final \
        lane-gds lane-def lane-final-def lane-checks lane-equiv lane-early lane-abstract lane-reports \
        lane-route-reports lane-signoff ci-lane

# Synthesis
LANE_SYNTH   = $(LANE_BUILD)/synth
LANE_NETLIST = $(LANE_SYNTH)/wic_lane.v
LANE_SYNTH_SETTINGS = SYN_TOP=wic_lane SYN_SOURCES='$(LANE_RTL)' SYN_SDC=$(LANE_SDC) \
  SYN_SDC_DIR=$(FLOW_SIGNOFF_DIR) SYN_LIBS='$(LANE_LIBS_SLOW)' SYN_LEFS='$(LANE_LEFS)' \
  SYN_DONT_USE='$(FLOW_DONT_USE)' SYN_OUT=$(LANE_SYNTH)

$(LANE_STAMPS)/synth.stamp: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl
$(LANE_STAMPS)/synth.stamp: private STAMP_SETTINGS = $(LANE_SYNTH_SETTINGS)

$(LANE_NETLIST): $(LANE_STAMPS)/synth.stamp
	@test -n "$(LANE_RTL)" || { echo "lane: no RTL, $(LANE_DESIGN) lists none" >&2; exit 1; }
	@echo "synthesis: wic_lane from $(words $(LANE_RTL)) files"
	@rm -rf $(LANE_SYNTH) && mkdir -p $(LANE_SYNTH)
	@$(LANE_SYNTH_SETTINGS) SYN_THREADS=$(TOOL_THREADS) $(TOOL_SYNTH_RUN) > $(LANE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(LANE_SYNTH)/synth.log; exit 1; }
	@$(LANE_SYNTH_SETTINGS) SYN_THREADS=$(TOOL_THREADS) SYN_BY_MODULE=1 $(TOOL_SYNTH_RUN) \
	  > $(LANE_SYNTH)/by_module.log 2>&1 || { tail -20 $(LANE_SYNTH)/by_module.log; exit 1; }
	@$(TOOL_SYNTH_SUMMARY) $(LANE_SYNTH)/synth.log
	@awk '/^=== / { module = $$2 } / cells$$/ { printf "cells: %-24s %7d %11.1f um2\n", module, $$1, $$2 }' \
	  $(LANE_SYNTH)/cells_by_module.rpt | tee $(LANE_SYNTH)/cells_by_module.txt

lane-synth: $(LANE_NETLIST)

# Layout on the stock flow, from the netlist to placement
LANE_ORFS    = $(abspath $(LANE_BUILD)/orfs)
LANE_RESULTS = $(LANE_ORFS)/results/ihp-sg13g2/wic_lane/base
LANE_FLOW    = $(call TOOL_PNR_FLOW,$(LANE_RESULTS)) DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) \
               WORK_HOME=$(LANE_ORFS)
LANE_FLOORPLAN_HOOKS = $(addprefix flow/wic_lane/,floorplan.tcl scan_swap.tcl rows.tcl \
                       tracks.tcl fastroute.tcl pdn.tcl)
LANE_PLACE_HOOKS     = $(addprefix flow/wic_lane/,pins.tcl pins_release_1_2.tcl scan_stitch.tcl)

$(LANE_STAMPS)/floorplan.stamp: $(LANE_NETLIST) $(LANE_SDC) $(LANE_CONFIG) $(LANE_FLOORPLAN_HOOKS)

$(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc &: $(LANE_STAMPS)/floorplan.stamp
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	@echo "layout: wic_lane floorplan"
	@$(LANE_FLOW) do-1_synth do-floorplan > $(LANE_BUILD)/floorplan.log 2>&1 \
	  || { tail -30 $(LANE_BUILD)/floorplan.log; exit 1; }

$(LANE_STAMPS)/place.stamp: $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc \
                            $(LANE_CONFIG) $(LANE_PLACE_HOOKS)

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place.stamp
	@echo "layout: wic_lane placement"
	@$(LANE_FLOW) do-place > $(LANE_BUILD)/place.log 2>&1 || { tail -30 $(LANE_BUILD)/place.log; exit 1; }

$(LANE_STAMPS)/cts.stamp: $(LANE_RESULTS)/3_place.odb $(LANE_SDC) $(LANE_CONFIG) \
                          flow/wic_lane/cts.tcl flow/wic_lane/repair.tcl

$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts.stamp
	@echo "layout: wic_lane clock tree and repair"
	@$(LANE_FLOW) do-cts > $(LANE_BUILD)/cts.log 2>&1 || { tail -30 $(LANE_BUILD)/cts.log; exit 1; }

lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb

# Global routes with repair. The router stops on overflow, so detailed routing starts only
# from a clean global route.
$(LANE_STAMPS)/grt.stamp: $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc $(LANE_CONFIG) \
                          flow/wic_lane/global_route.tcl

$(LANE_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/5_1_grt.sdc &: $(LANE_STAMPS)/grt.stamp
	@echo "layout: wic_lane global route and repair"
	@$(LANE_FLOW) do-5_1_grt > $(LANE_BUILD)/grt.log 2>&1 || { tail -30 $(LANE_BUILD)/grt.log; exit 1; }
	@grep -h "^lane:" $(LANE_BUILD)/grt.log

# Detailed routes, with antenna repair
$(LANE_STAMPS)/route.stamp: $(LANE_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/5_1_grt.sdc $(LANE_CONFIG)

$(LANE_RESULTS)/5_2_route.odb: $(LANE_STAMPS)/route.stamp
	@echo "layout: wic_lane detailed route"
	@$(LANE_FLOW) do-5_2_route > $(LANE_BUILD)/route.log 2>&1 || { tail -30 $(LANE_BUILD)/route.log; exit 1; }
	@grep -h "DRT-0199" $(LANE_BUILD)/route.log | tail -1
	@grep -h "ANT-000[12]" $(LANE_BUILD)/route.log | tail -2

# Fillers in the gaps of the rows
$(LANE_STAMPS)/fill.stamp: $(LANE_RESULTS)/5_2_route.odb $(LANE_CONFIG)

$(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc &: $(LANE_STAMPS)/fill.stamp
	@echo "layout: wic_lane fillers"
	@$(LANE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc > $(LANE_BUILD)/fill.log 2>&1 \
	  || { tail -30 $(LANE_BUILD)/fill.log; exit 1; }

# Final database, DEF, netlist and parasitics of the routed lane
$(LANE_STAMPS)/final.stamp: $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc $(LANE_CONFIG)

$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.spef &: $(LANE_STAMPS)/final.stamp
	@echo "layout: wic_lane final database and extraction"
	@$(LANE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(LANE_BUILD)/final.log 2>&1 \
	  || { tail -30 $(LANE_BUILD)/final.log; exit 1; }

# GDS, streamed from the final DEF with the cells' and the SRAM's layouts
LANE_GDS = $(LANE_BUILD)/wic_lane.gds

$(LANE_STAMPS)/gds.stamp: $(LANE_RESULTS)/6_final.def $(LANE_CONFIG)

$(LANE_GDS): $(LANE_STAMPS)/gds.stamp
	@echo "layout: wic_lane GDS"
	@$(LANE_FLOW) do-gds > $(LANE_BUILD)/gds.log 2>&1 || { tail -30 $(LANE_BUILD)/gds.log; exit 1; }
	cp $(LANE_RESULTS)/6_final.gds $@

lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_2_route.odb
lane-fill: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.odb
lane-gds: $(LANE_GDS)

# Picture of the routed lane
.PHONY: lane-route-image
lane-route-image: $(LANE_GDS)
	mkdir -p $(LANE_REPORTS)
	GDS=$(LANE_GDS) LAYER_PROPERTIES=$(FLOW_PLATFORM_DIR)/sg13g2.lyp IMAGE=$(LANE_REPORTS)/wic_lane_route.png \
	  $(TOOL_GDS_SCRIPT) flow/route_image.py > $(LANE_REPORTS)/route_image.log 2>&1 \
	  || { tail -20 $(LANE_REPORTS)/route_image.log; exit 1; }

# Placed lane as DEF, and as a netlist without the scan outputs for the equivalence check
LANE_PLACED_DEF = $(LANE_BUILD)/wic_lane_placed.def
LANE_PLACED_V   = $(LANE_BUILD)/wic_lane_placed_equiv.v

$(LANE_PLACED_DEF) $(LANE_PLACED_V) &: $(LANE_RESULTS)/3_place.odb flow/wic_lane/write_placed.tcl
	LANE_ODB=$(LANE_RESULTS)/3_place.odb LANE_DEF=$(LANE_PLACED_DEF) LANE_NETLIST=$(LANE_PLACED_V) \
	  $(TOOL_PNR_RUN) flow/wic_lane/write_placed.tcl > $(LANE_BUILD)/write_placed.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/write_placed.log; exit 1; }

lane-def: $(LANE_PLACED_DEF)

# Routed lane as DEF for the sign-off, and its netlist for the equivalence check
LANE_FINAL_DEF = $(LANE_BUILD)/wic_lane_final.def
LANE_FINAL_V   = $(LANE_BUILD)/wic_lane_final_equiv.v

$(LANE_FINAL_DEF) $(LANE_FINAL_V) &: $(LANE_RESULTS)/6_final.odb flow/wic_lane/write_placed.tcl
	LANE_ODB=$(LANE_RESULTS)/6_final.odb LANE_DEF=$(LANE_FINAL_DEF) LANE_NETLIST=$(LANE_FINAL_V) \
	  $(TOOL_PNR_RUN) flow/wic_lane/write_placed.tcl > $(LANE_BUILD)/write_final.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/write_final.log; exit 1; }

lane-final-def: $(LANE_FINAL_DEF)

# Timing and area at placement, slow and fast corners
LANE_SESSION = LANE_ODB=$(LANE_RESULTS)/3_place.odb LANE_LEFS='$(LANE_LEFS)' \
  LANE_LIBS_SLOW='$(LANE_LIBS_SLOW)' LANE_LIBS_FAST='$(LANE_LIBS_FAST)' \
  LANE_LIBS_TYP='$(LANE_LIBS_TYP)' LANE_SRAM=$(LANE_SRAM) LANE_REPORTS=$(LANE_REPORTS) \
  PLATFORM_DIR=$(FLOW_PLATFORM_DIR)

lane-reports: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(LANE_REPORTS)
	$(LANE_SESSION) $(TOOL_PNR_RUN) flow/wic_lane/report_place.tcl > $(LANE_REPORTS)/report_place.log 2>&1 \
	  || { tail -20 $(LANE_REPORTS)/report_place.log; exit 1; }
	@grep -h "^lane:" $(LANE_REPORTS)/report_place.log

# Timing of the routed lane in both modes, on the final extraction
lane-route-reports: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef
	mkdir -p $(LANE_REPORTS)
	@for sdc in $(LANE_MODES); do \
	  log=$(LANE_REPORTS)/report_route_$$(basename $$sdc .sdc).log; \
	  $(LANE_SESSION) LANE_ODB=$(LANE_RESULTS)/6_final.odb LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
	    LANE_REPORT_SDC=$$sdc $(TOOL_PNR_RUN) flow/wic_lane/report_route.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep -h "^lane:" $$log; \
	done

# Checks after placement: constraints that match nothing, unconstrained endpoints, the
# macro's legality, supplies, and the floorplan and scan targets
lane-checks: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(LANE_REPORTS)
	@layout=1; for sdc in $(LANE_SDC) $(LANE_MODES); do \
	  log=$(LANE_REPORTS)/check_$$(basename $$sdc .sdc).log; \
	  if ! $(LANE_SESSION) LANE_CHECK_SDC=$$sdc LANE_CHECK_LAYOUT=$$layout \
	      $(TOOL_PNR_RUN) flow/wic_lane/check_place.tcl > $$log 2>&1; then \
	    grep -h "^check:" $$log || tail -5 $$log; exit 1; fi; \
	  grep -h "^check:" $$log; layout=0; \
	done
	$(LANE_SESSION) $(TOOL_PNR_RUN) scripts/check_floorplan.tcl > $(LANE_REPORTS)/check_floorplan.log 2>&1 \
	  || { grep -h "^floorplan:" $(LANE_REPORTS)/check_floorplan.log; tail -5 $(LANE_REPORTS)/check_floorplan.log; exit 1; }
	@grep -h "^floorplan:" $(LANE_REPORTS)/check_floorplan.log

# Equivalence of the placed netlist with the RTL
LANE_EQUIV = $(LANE_BUILD)/equiv

lane-equiv: $(LANE_PLACED_V) $(LANE_NETLIST)
	rm -rf $(LANE_EQUIV) && mkdir -p $(LANE_EQUIV)/in
	cp -r $(LANE_SYNTH)/stages $(LANE_EQUIV)/in/stages
	cp $(LANE_PLACED_V) $(LANE_EQUIV)/in/netlist.v
	$(call TOOL_EQUIV_REFERENCE,wic_lane,$(LANE_LIBS_SLOW),scan_out,$(LANE_EQUIV)/in/ref.v,$(LANE_RTL)) \
	  > $(LANE_EQUIV)/reference.log 2>&1 || { tail -20 $(LANE_EQUIV)/reference.log; exit 1; }
	$(call TOOL_EQUIV_JOB,wic_lane,$(LANE_LIBS_SLOW),clk,scan_en,$(call TOOL_EQUIV_X,$(LANE_EQUIV)/in/ref.v)) \
	  > $(LANE_EQUIV)/job.yaml
	cd $$(realpath $(LANE_EQUIV)) && $(TOOL_EQUIV_RUN) job.yaml > equiv.log 2>&1 \
	  || { tail -30 equiv.log; exit 1; }
	@tail -3 $(LANE_EQUIV)/equiv.log

# Sign-off's early checks of constraints and placement
lane-early: $(LANE_PLACED_DEF)
	signoff run $(LANE_SIGNOFF) -j $(TOOL_THREADS) --early $(LANE_PLACED_DEF)

# Timing views of the routed lane, one session a corner, from the constraints without drivers
# and the final extraction; LEF once
$(LANE_STAMPS)/abstract.stamp: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef $(LANE_SDC) \
                               flow/wic_lane/abstract.tcl

$(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST) $(LANE_LIB_TYP) &: $(LANE_STAMPS)/abstract.stamp
	mkdir -p $(dir $(LANE_LEF))
	for corner in slow fast typ; do \
	  $(LANE_SESSION) LANE_ODB=$(LANE_RESULTS)/6_final.odb LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
	    LANE_CORNER=$$corner LANE_SDC=$(LANE_SDC) LANE_ABSTRACT=$(dir $(LANE_LEF)) \
	    $(TOOL_PNR_RUN) flow/wic_lane/abstract.tcl > $(dir $(LANE_LEF))/$$corner.log 2>&1 \
	    || { tail -20 $(dir $(LANE_LEF))/$$corner.log; exit 1; }; \
	done

lane-abstract: $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST) $(LANE_LIB_TYP)

# Sign-off of the routed lane: DEF, GDS and synthesized netlist from one build. The RTL must
# not change during the run. LANE_SIGNOFF_ARGS takes --release or --record.
LANE_SIGNOFF_CORES ?= 8
LANE_SIGNOFF_ARGS  ?=

lane-signoff: $(LANE_FINAL_DEF) $(LANE_GDS) $(LANE_NETLIST)
	signoff run $(LANE_SIGNOFF) -j $(LANE_SIGNOFF_CORES) $(LANE_SIGNOFF_ARGS)

ci-lane: lane-checks lane-reports lane-equiv lane-early

.DEFAULT_GOAL := $(lane_default_goal)
