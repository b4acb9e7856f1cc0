# Release 1.1: the tile check as an ECO on release 1.0's routed chip
#
# Release 1.0's chip is built as before and stays as it is. The ECO reads its final
# database, writes a routed database of its own as a variant of the stock flow, and
# that variant's final, GDS and fill stages run as release 1.0's did.

ECO_DIR      = flow/wic_chip_tile_crc
ECO_LAYOUT   = $(ECO_BUILD)/layout
ECO_VARIANT  = tile_crc
ECO_RESULTS  = $(CHIP_ORFS)/results/ihp-sg13g2/wic_chip/$(ECO_VARIANT)
ECO_REPORTS  = $(CHIP_ORFS)/reports/ihp-sg13g2/wic_chip/$(ECO_VARIANT)
ECO_FLOW     = $(call TOOL_PNR_FLOW,$(ECO_RESULTS)) DESIGN_CONFIG=$(abspath $(CHIP_ROUTE_CONFIG)) \
               FLOW_VARIANT=$(ECO_VARIANT) WORK_HOME=$(CHIP_ORFS) CHIP_NETLIST=$(abspath $(ECO_NETLIST)) \
               CHIP_LANE_LEF=$(abspath $(CHIP_LANE_LEF)) CHIP_LANE_LIB_SLOW=$(abspath $(CHIP_LANE_LIB_SLOW)) \
               CHIP_LANE_LIB_FAST=$(abspath $(CHIP_LANE_LIB_FAST)) CHIP_LANE_LIB_TYP=$(abspath $(CHIP_LANE_LIB_TYP)) \
               CHIP_LANE_GDS=$(if $(CHIP_LANE_GDS),$(abspath $(CHIP_LANE_GDS)))
ECO_GDS      = $(ECO_RESULTS)/6_final.gds
ECO_DEF      = $(ECO_BUILD)/wic_chip_6_final.def
ECO_START    = $(CHIP_RESULTS)/6_final.odb
ECO_START_CHAINS = $(CHIP_ORFS)/reports/ihp-sg13g2/wic_chip/base/scan_chains.txt
eco_log = $(ECO_LAYOUT)/$(1).log

.PHONY: eco-cones eco-route eco-final eco-gds eco-fill-list eco-signoff eco-route-image eco-congestion

# Changed logic: the patched RTL's netlist against the one that release 1.0 was built from, and
# the nets of release 1.0's database that the new logic can take
ECO_CONES = $(ECO_LAYOUT)/cones.tcl
ECO_STD_LIB_SLOW = $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_STAMPS)/cones.stamp: $(CHIP_NETLIST) $(ECO_NETLIST) $(ECO_DIR)/cones.py $(CHIP_LANE_LEF) $(ECO_STD_LIB_SLOW) \
                           $(CHIP_RESULTS)/6_final.v

$(ECO_CONES): $(ECO_STAMPS)/cones.stamp
	mkdir -p $(ECO_LAYOUT)
	$(PYTHON) $(ECO_DIR)/cones.py $(CHIP_NETLIST) $(ECO_NETLIST) --lane-lef $(CHIP_LANE_LEF) \
	  --liberty $(ECO_STD_LIB_SLOW) --database $(CHIP_RESULTS)/6_final.v --out $@ --report $(ECO_LAYOUT)/cones.txt

eco-cones: $(ECO_CONES)

# The ECO stage: edit, repair on global routes, detailed route, as routed database of the variant.
# The router writes a congestion report where an incremental route ends with overflow; the stage
# fails on any, as release 1.0's global route does. The chain report is copied only when it changes,
# since the scan checks take a report newer than the final database for a stale one.
ECO_SESSION = $(CHIP_SESSION) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) CHIP_FLOW_DIR=flow/wic_chip CHIP_ECO_DIR=$(ECO_DIR) \
  CHIP_SDC=$(CHIP_SDC) CHIP_SHIFT_SDC=constraints/wic_chip_shift.sdc CHIP_CAPTURE_SDC=$(CHIP_CAPTURE_SDC) \
  HOLD_SLACK_MARGIN=0.1 CHIP_FILL_CELLS='sg13g2_fill_2 sg13g2_fill_1' CHIP_FILL_REACH=5.0 \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  ECO_START_ODB=$(ECO_START) ECO_CONES=$(ECO_CONES) ECO_RECORD=$(ECO_LAYOUT)/record.txt \
  ECO_START_CHAINS=$(ECO_START_CHAINS) ECO_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
  ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS)

# The router repeats its results exactly only at one thread count, so the stage has its own
ECO_THREADS = 4

$(ECO_STAMPS)/route.stamp: $(ECO_START) $(ECO_START_CHAINS) $(ECO_CONES) $(wildcard $(ECO_DIR)/*.tcl) \
                           flow/wic_chip/fill_rows.tcl flow/wic_chip/fastroute.tcl $(CHIP_MODES)
$(ECO_STAMPS)/route.stamp: private STAMP_SETTINGS = threads $(ECO_THREADS)
$(ECO_RESULTS)/5_route.odb: override TOOL_THREADS = $(ECO_THREADS)

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/route.stamp
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LAYOUT)
	rm -f $(ECO_REPORTS)/congestion_*.rpt
	$(ECO_SESSION) $(TOOL_PNR_RUN) $(ECO_DIR)/eco.tcl > $(call eco_log,eco) 2>&1 \
	  || { tail -30 $(call eco_log,eco); exit 1; }
	@if ls $(ECO_REPORTS)/congestion_*.rpt > /dev/null 2>&1; then \
	  echo "eco-route: overflow left at the end of an incremental route, see $(ECO_REPORTS)" >&2; exit 1; fi
	cp $(CHIP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cmp -s $(ECO_LAYOUT)/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt \
	  || cp $(ECO_LAYOUT)/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	@grep -h -E "^eco:|FLW-09[78]" $(call eco_log,eco)
	@markers=$$(grep -c "violation type" $(ECO_REPORTS)/eco_route_drc.rpt) || true; \
	  antennas=$$(grep -h "ANT-0002" $(call eco_log,eco) | tail -1 | grep -o "Found [0-9]*" | grep -o "[0-9]*") || true; \
	  if [ "$$markers" != 0 ] || [ "$$antennas" != 0 ]; then \
	    echo "eco-route: $${markers:-no report of} router markers, $${antennas:-no count of} antenna nets" >&2; \
	    rm -f $@; exit 1; fi

eco-route: $(ECO_RESULTS)/5_route.odb

# Final database, DEF, GDS and fill list, by the same stages as release 1.0's
$(ECO_STAMPS)/final.stamp: $(ECO_RESULTS)/5_route.odb $(CHIP_ROUTE_INPUTS)

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def &: $(ECO_STAMPS)/final.stamp
	$(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(call eco_log,final) 2>&1 \
	  || { tail -30 $(call eco_log,final); exit 1; }

$(ECO_DEF): $(ECO_RESULTS)/6_final.odb flow/wic_chip/write_def.tcl
	CHIP_ODB=$< CHIP_DEF=$@ $(CHIP_SESSION) $(TOOL_PNR_RUN) flow/wic_chip/write_def.tcl \
	  > $(call eco_log,write_def) 2>&1 || { tail -20 $(call eco_log,write_def); exit 1; }

$(ECO_STAMPS)/gds.stamp: $(ECO_RESULTS)/6_final.def $(CHIP_ROUTE_INPUTS) flow/wic_chip/seal_fill.py $(CHIP_LANE_GDS)
$(ECO_STAMPS)/gds.stamp: private STAMP_SETTINGS = $(CHIP_LANE_GDS)

$(ECO_GDS): $(ECO_STAMPS)/gds.stamp
	$(ECO_FLOW) $(if $(CHIP_LANE_GDS),,GDS_ALLOW_EMPTY='$(CHIP_GDS_EMPTY)') \
	  do-klayout_tech do-klayout do-klayout_wrap do-gds-merged > $(call eco_log,gds) 2>&1 \
	  || { tail -30 $(call eco_log,gds); exit 1; }
	$(TOOL_GDS_SCRIPT) flow/wic_chip/seal_fill.py -rd input=$(ECO_RESULTS)/6_1_merged.gds -rd output=$@ \
	  -rd def_file=$(ECO_RESULTS)/6_final.def -rd lefs='$(abspath $(CHIP_LEFS))' \
	  -rd report=$(ECO_LAYOUT)/seal_fill.txt >> $(call eco_log,gds) 2>&1 \
	  || { rm -f $@; tail -30 $(call eco_log,gds); exit 1; }
	@cat $(ECO_LAYOUT)/seal_fill.txt

ECO_FILL_LIST = $(ECO_BUILD)/wic_chip_fill.txt

$(ECO_STAMPS)/fill_list.stamp: $(ECO_GDS) flow/wic_chip/fill_list.py

$(ECO_FILL_LIST): $(ECO_STAMPS)/fill_list.stamp
	$(TOOL_GDS_SCRIPT) flow/wic_chip/fill_list.py -rd input=$(ECO_GDS) -rd output=$@ \
	  > $(call eco_log,fill_list) 2>&1 || { rm -f $@; tail -20 $(call eco_log,fill_list); exit 1; }
	@cat $(call eco_log,fill_list)

eco-final: $(ECO_DEF)
eco-gds: $(ECO_GDS) $(ECO_DEF)
eco-fill-list: $(ECO_FILL_LIST)

# Whole sign-off of release 1.1's chip; the lane's own whole run must stand under build/signoff
ECO_SIGNOFF      = signoff/wic_chip_tile_crc.toml
ECO_SIGNOFF_ARGS ?=

eco-signoff: $(ECO_GDS) $(ECO_DEF) $(ECO_NETLIST)
	signoff run $(ECO_SIGNOFF) -j $(CHIP_SIGNOFF_CORES) $(ECO_SIGNOFF_ARGS)

# Picture of the routed chip with the ECO's cells marked, from the merged GDS before the fill
eco-route-image: $(ECO_GDS) $(ECO_DEF)
	GDS=$(ECO_RESULTS)/6_1_merged.gds DEF=$(ECO_DEF) LAYER_PROPERTIES=$(FLOW_PLATFORM_DIR)/sg13g2.lyp IMAGE_SIZE=700 MARK_UM=14 \
	  IMAGE=$(ECO_LAYOUT)/wic_chip_tile_crc_route.png $(TOOL_GDS_SCRIPT) $(ECO_DIR)/eco_image.py \
	  > $(ECO_LAYOUT)/route_image.log 2>&1 || { tail -20 $(ECO_LAYOUT)/route_image.log; exit 1; }
	@grep "eco_image:" $(ECO_LAYOUT)/route_image.log

# The sign-off's [frozen] exceptions, from the ECO's record. The committed list must equal the
# one that the ECO just wrote: make eco-frozen-except rewrites it, eco-frozen-check compares.
ECO_FROZEN_EXCEPT = signoff/wic_chip_tile_crc.frozen.toml

$(ECO_LAYOUT)/frozen.toml: $(ECO_RESULTS)/5_route.odb $(ECO_DIR)/frozen_except.py
	$(PYTHON) $(ECO_DIR)/frozen_except.py $(ECO_LAYOUT)/record.txt --out $@

.PHONY: eco-frozen-except eco-frozen-check
eco-frozen-except: $(ECO_LAYOUT)/frozen.toml
	cp $< $(ECO_FROZEN_EXCEPT)

eco-frozen-check: $(ECO_LAYOUT)/frozen.toml
	diff $< $(ECO_FROZEN_EXCEPT) > /dev/null || { echo "eco-frozen-check: $(ECO_FROZEN_EXCEPT) differs" \
	  "from the ECO's record; make eco-frozen-except writes it" >&2; exit 1; }

# The tightest area of global routing, on release 1.0's chip and on the ECO's, each routed again
# from scratch with release 1.0's settings, and the routed nets across the hot spot east of
# lane 2 in both final DEFs
ECO_HOT_SPOT = --y 1440 --x0 2887 --x1 2923

eco-congestion: $(ECO_RESULTS)/5_route.odb $(CHIP_BUILD)/wic_chip_6_final.def $(ECO_DEF)
	for odb in $(ECO_START) $(ECO_RESULTS)/5_route.odb; do \
	  CONGESTION_ODB=$$odb CHIP_FLOW_DIR=flow/wic_chip MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(TOOL_PNR_RUN) $(ECO_DIR)/congestion.tcl > $(ECO_LAYOUT)/congestion.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/congestion.log; exit 1; }; \
	  echo "$$odb: $$($(TOOL_GRT_SUMMARY) $(ECO_LAYOUT)/congestion.log | tail -2 | tr '\n' ' ')"; \
	done | tee $(ECO_LAYOUT)/congestion.txt
	$(PYTHON) scripts/wires_across.py $(CHIP_BUILD)/wic_chip_6_final.def $(ECO_DEF) $(ECO_HOT_SPOT) \
	  | tee -a $(ECO_LAYOUT)/congestion.txt

# The ECO's start must be release 1.0's layout: the rebuilt chip's final DEF has release 1.0's checksum
ECO_START_SHA256 = eco/tile_crc/start.sha256

.PHONY: eco-start-check
eco-start-check: $(CHIP_BUILD)/wic_chip_6_final.def
	@expected=$$(grep -v '^#' $(ECO_START_SHA256)); actual=$$(sha256sum < $< | cut -c1-64); \
	  if [ "$$expected" != "$$actual" ]; then \
	    echo "eco-start-check: $< is not release 1.0's final DEF ($$actual)" >&2; exit 1; fi; \
	  echo "eco-start-check: the ECO starts from release 1.0's final DEF"

# Sign-off's early checks of release 1.1, on the patched RTL's netlist
.PHONY: eco-early
eco-early: $(ECO_NETLIST)
	signoff run $(ECO_SIGNOFF) -j $(TOOL_THREADS) --early $<
