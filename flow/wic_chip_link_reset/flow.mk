# Release 1.2: the synchronous link reset as a metal-only ECO on release 1.1's routed chip
#
# Release 1.1's chip is built as before and stays as it is. The ECO reads its final
# database, moves three pins of the soft link reset synchroniser to nets that exist,
# routes them, and writes a routed database of its own as a variant of the stock flow,
# whose final, GDS and fill stages run as release 1.1's did.

LR_DIR      = flow/wic_chip_link_reset
LR_LAYOUT   = $(LR_BUILD)/layout
LR_VARIANT  = link_reset
LR_RESULTS  = $(CHIP_ORFS)/results/ihp-sg13g2/wic_chip/$(LR_VARIANT)
LR_REPORTS  = $(CHIP_ORFS)/reports/ihp-sg13g2/wic_chip/$(LR_VARIANT)
LR_FLOW     = $(call TOOL_PNR_FLOW,$(LR_RESULTS)) DESIGN_CONFIG=$(abspath $(CHIP_ROUTE_CONFIG)) \
              FLOW_VARIANT=$(LR_VARIANT) WORK_HOME=$(CHIP_ORFS) CHIP_NETLIST=$(abspath $(LR_NETLIST)) \
              CHIP_LANE_LEF=$(abspath $(CHIP_LANE_LEF)) CHIP_LANE_LIB_SLOW=$(abspath $(CHIP_LANE_LIB_SLOW)) \
              CHIP_LANE_LIB_FAST=$(abspath $(CHIP_LANE_LIB_FAST)) CHIP_LANE_LIB_TYP=$(abspath $(CHIP_LANE_LIB_TYP)) \
              CHIP_LANE_GDS=$(if $(CHIP_LANE_GDS),$(abspath $(CHIP_LANE_GDS)))
LR_GDS      = $(LR_RESULTS)/6_final.gds
LR_DEF      = $(LR_BUILD)/wic_chip_6_final.def
LR_START    = $(ECO_RESULTS)/6_final.odb
lr_log = $(LR_LAYOUT)/$(1).log

.PHONY: lr-route lr-final lr-gds lr-fill-list lr-signoff lr-candidates lr-start-check lr-route-image

# The stage's connection, chosen by lr-candidates: the first stage samples the request
# net where it reaches the synchroniser, and both stages take sys_rst_n from the net of
# the link's own reset synchroniser's first stage
LR_DATA  ?= request
LR_RESET ?= rst_stage1

LR_SESSION = $(CHIP_SESSION) CHIP_FLOW_DIR=flow/wic_chip \
  CHIP_SDC=$(CHIP_SDC) CHIP_SHIFT_SDC=constraints/wic_chip_shift.sdc CHIP_CAPTURE_SDC=$(CHIP_CAPTURE_SDC) \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 LR_START_ODB=$(LR_START) LR_RULES=$(FLAT_RULES)

# The router repeats its results exactly only at one thread count, so the stage has its own
LR_THREADS = 4

$(LR_STAMPS)/route.stamp: $(LR_START) $(LR_DIR)/eco.tcl flow/wic_chip/fastroute.tcl $(CHIP_MODES)
$(LR_STAMPS)/route.stamp: private STAMP_SETTINGS = threads $(LR_THREADS) data $(LR_DATA) reset $(LR_RESET)
$(LR_RESULTS)/5_route.odb: override TOOL_THREADS = $(LR_THREADS)

$(LR_RESULTS)/5_route.odb: $(LR_STAMPS)/route.stamp
	mkdir -p $(LR_RESULTS) $(LR_REPORTS) $(LR_LAYOUT)
	rm -f $(LR_REPORTS)/congestion_*.rpt
	$(LR_SESSION) LR_DATA=$(LR_DATA) LR_RESET=$(LR_RESET) LR_RECORD=$(LR_LAYOUT)/record.txt \
	  LR_RESULTS=$(LR_RESULTS) LR_REPORTS=$(LR_REPORTS) $(TOOL_PNR_RUN) $(LR_DIR)/eco.tcl \
	  > $(call lr_log,eco) 2>&1 || { tail -30 $(call lr_log,eco); exit 1; }
	$(call lr_route_verdict,$(LR_REPORTS),$(LR_LAYOUT)/record.txt,$(call lr_log,eco),$@)
	cp $(ECO_RESULTS)/5_route.sdc $(LR_RESULTS)/5_route.sdc
	mkdir -p $(CHIP_ORFS)/reports/ihp-sg13g2/wic_chip/$(LR_VARIANT)
	cp $(ECO_REPORTS)/scan_chains.txt $(LR_REPORTS)/scan_chains.txt

# Overflow, router markers or antennas fail the stage, since each would need a cell or a move
lr_route_verdict = @if ls $(1)/congestion_*.rpt > /dev/null 2>&1; then \
	  echo "lr-route: overflow left at the end of the incremental route, see $(1)" >&2; rm -f $(4); exit 1; fi; \
	markers=$$(grep -c "violation type" $(1)/lr_route_drc.rpt) || true; \
	antennas=$$(sed -n 's/^antenna nets: //p' $(2)); \
	grep -E "^(reconnected|cells|nets|antenna|spares|pins)" $(2); \
	if [ "$$markers" != 0 ] || [ "$$antennas" != 0 ]; then \
	  echo "lr-route: $${markers:-no report of} router markers, $${antennas:-no count of} antenna nets" >&2; \
	  rm -f $(4); exit 1; fi

lr-route: $(LR_RESULTS)/5_route.odb

# Each candidate connection routed and timed on release 1.1's database, in a folder of its own
LR_CANDIDATES = request:rst_stage1 request:rst_stage2 gate:rst_stage1 gate:rst_stage2

lr-candidates: $(LR_START)
	@mkdir -p $(LR_LAYOUT)
	@for candidate in $(LR_CANDIDATES); do \
	  data=$${candidate%%:*}; reset=$${candidate##*:}; folder=$(LR_LAYOUT)/candidates/$$data-$$reset; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  $(LR_SESSION) LR_DATA=$$data LR_RESET=$$reset LR_RECORD=$$folder/record.txt LR_RESULTS=$$folder \
	    LR_REPORTS=$$folder TOOL_THREADS=$(LR_THREADS) $(TOOL_PNR_RUN) $(LR_DIR)/eco.tcl > $$folder/eco.log 2>&1 \
	    || { tail -20 $$folder/eco.log; exit 1; }; \
	  rm -f $$folder/5_route.odb; \
	  echo "== $$data $$reset"; grep -E "^(timing: route|net:|nets rerouted|antenna)" $$folder/record.txt; \
	done | tee $(LR_LAYOUT)/candidates.txt

# Final database, DEF, GDS and fill list, by the same stages as release 1.1's
$(LR_STAMPS)/final.stamp: $(LR_RESULTS)/5_route.odb $(CHIP_ROUTE_INPUTS)

$(LR_RESULTS)/6_final.odb $(LR_RESULTS)/6_final.def &: $(LR_STAMPS)/final.stamp
	$(LR_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(call lr_log,final) 2>&1 \
	  || { tail -30 $(call lr_log,final); exit 1; }

$(LR_DEF): $(LR_RESULTS)/6_final.odb flow/wic_chip/write_def.tcl
	CHIP_ODB=$< CHIP_DEF=$@ $(CHIP_SESSION) $(TOOL_PNR_RUN) flow/wic_chip/write_def.tcl \
	  > $(call lr_log,write_def) 2>&1 || { tail -20 $(call lr_log,write_def); exit 1; }

$(LR_STAMPS)/gds.stamp: $(LR_RESULTS)/6_final.def $(CHIP_ROUTE_INPUTS) flow/wic_chip/seal_fill.py $(CHIP_LANE_GDS) \
                        $(ECO_GDS)
$(LR_STAMPS)/gds.stamp: private STAMP_SETTINGS = $(CHIP_LANE_GDS)

$(LR_GDS): $(LR_STAMPS)/gds.stamp
	$(LR_FLOW) $(if $(CHIP_LANE_GDS),,GDS_ALLOW_EMPTY='$(CHIP_GDS_EMPTY)') \
	  do-klayout_tech do-klayout do-klayout_wrap do-gds-merged > $(call lr_log,gds) 2>&1 \
	  || { tail -30 $(call lr_log,gds); exit 1; }
	$(TOOL_GDS_SCRIPT) flow/wic_chip/seal_fill.py -rd input=$(LR_RESULTS)/6_1_merged.gds -rd output=$@ \
	  -rd outline_input=$(ECO_RESULTS)/6_1_merged.gds \
	  -rd def_file=$(LR_RESULTS)/6_final.def -rd lefs='$(abspath $(CHIP_LEFS))' \
	  -rd report=$(LR_LAYOUT)/seal_fill.txt >> $(call lr_log,gds) 2>&1 \
	  || { rm -f $@; tail -30 $(call lr_log,gds); exit 1; }
	@cat $(LR_LAYOUT)/seal_fill.txt

LR_FILL_LIST = $(LR_BUILD)/wic_chip_fill.txt

$(LR_STAMPS)/fill_list.stamp: $(LR_GDS) flow/wic_chip/fill_list.py

$(LR_FILL_LIST): $(LR_STAMPS)/fill_list.stamp
	$(TOOL_GDS_SCRIPT) flow/wic_chip/fill_list.py -rd input=$(LR_GDS) -rd output=$@ \
	  > $(call lr_log,fill_list) 2>&1 || { rm -f $@; tail -20 $(call lr_log,fill_list); exit 1; }
	@cat $(call lr_log,fill_list)

lr-final: $(LR_DEF)
lr-gds: $(LR_GDS) $(LR_DEF)
lr-fill-list: $(LR_FILL_LIST)

# Whole sign-off of release 1.2's chip; the lane's own whole run must stand under build/signoff
LR_SIGNOFF      = signoff/wic_chip_link_reset.toml
LR_SIGNOFF_ARGS ?=

lr-signoff: $(LR_GDS) $(LR_DEF) $(LR_NETLIST)
	signoff run $(LR_SIGNOFF) -j $(CHIP_SIGNOFF_CORES) $(LR_SIGNOFF_ARGS)

# The ECO's start must be release 1.1's layout: its final DEF has release 1.1's checksum
LR_START_SHA256 = eco/link_reset/start.sha256

lr-start-check: $(ECO_DEF)
	@expected=$$(grep -v '^#' $(LR_START_SHA256)); actual=$$(sha256sum < $< | cut -c1-64); \
	  if [ "$$expected" != "$$actual" ]; then \
	    echo "lr-start-check: $< is not release 1.1's final DEF ($$actual)" >&2; exit 1; fi; \
	  echo "lr-start-check: the ECO starts from release 1.1's final DEF"

# Sign-off's early checks of release 1.2, on the patched RTL's netlist
.PHONY: lr-early
lr-early: $(LR_NETLIST)
	signoff run $(LR_SIGNOFF) -j $(TOOL_THREADS) --early $<

# Picture of the routed chip with the rewired cells marked, from the merged GDS before the fill
lr-route-image: $(LR_GDS) $(LR_DEF)
	GDS=$(LR_RESULTS)/6_1_merged.gds DEF=$(LR_DEF) RECORD=$(LR_LAYOUT)/record.txt \
	  LAYER_PROPERTIES=$(FLOW_PLATFORM_DIR)/sg13g2.lyp IMAGE_SIZE=700 MARK_UM=40 \
	  IMAGE=$(LR_LAYOUT)/wic_chip_link_reset_route.png $(TOOL_GDS_SCRIPT) $(LR_DIR)/lr_image.py \
	  > $(LR_LAYOUT)/route_image.log 2>&1 || { tail -20 $(LR_LAYOUT)/route_image.log; exit 1; }
	@grep "lr_image:" $(LR_LAYOUT)/route_image.log
