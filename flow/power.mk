# Power breakdown of the chip and the lane, read from their sign-off folders

.PHONY: power-breakdown

POWER_CHIP_RUN ?= $(BUILD)/signoff/wic_chip
POWER_LANE_RUN ?= $(BUILD)/signoff/wic_lane
POWER_CHIP_DEF ?= $(CHIP_BUILD)/wic_chip_6_final.def
POWER_BREAKDOWN = $(BUILD)/power/breakdown.txt

# Written beside the target first, so a failed read leaves no stale breakdown
power-breakdown:
	mkdir -p $(dir $(POWER_BREAKDOWN))
	rm -f $(POWER_BREAKDOWN)
	$(PYTHON) scripts/power_breakdown.py --chip $(POWER_CHIP_RUN) --lane $(POWER_LANE_RUN) --chip-def $(POWER_CHIP_DEF) > $(POWER_BREAKDOWN).tmp \
	  || { rm -f $(POWER_BREAKDOWN).tmp; exit 1; }
	mv $(POWER_BREAKDOWN).tmp $(POWER_BREAKDOWN)
	@cat $(POWER_BREAKDOWN)

# Power levers of release 1.2, measured before release 2.0 is built
#
# Everything reads copies, in $(POWER_BUILD)/release, of a release build's routed layouts, fill
# list and sign-off power runs (POWER_RELEASE_BUILD, release 1.2's release build by default this
# build). The routed databases are extracted as the flat timing extracts them, and that
# step's netlists name the flops, their clocks and gates, and the cells of the power analysis.
#
#   power-inputs     copies of the release build's files
#   power-extract    netlists and parasitics of both levels, the chip's fill included
#   register-duty    bank duty, the coder's table gate and SRAM strobes on the RTL, lane and chip
#   power-activity   switching activity of the routed netlists on the chip's workload
#   flat-power       power of the routed chip with its four lanes, by lane and part
#   power-levers     energies from Liberty, tables and each lever's gain
#   power-measure    all of the above

include tools/power.mk

.PHONY: power-inputs power-extract register-duty power-activity flat-power power-levers power-measure

POWER_RELEASE_BUILD ?= $(BUILD)
POWER_BUILD    = $(BUILD)/power/levers
POWER_RELEASE  = $(POWER_BUILD)/release
POWER_FLAT     = $(POWER_BUILD)/flat
POWER_LANES    = $(FLAT_LANES)

# The chip's layout, fill list and sign-off level: release 2.0's by default; release 1.2's
# build takes POWER_CHIP_VARIANT=link_reset POWER_FILL_LIST=eco/link_reset/wic_chip_fill.txt
# POWER_CHIP_LEVEL=wic_chip_link_reset
POWER_CHIP_VARIANT ?= base
POWER_FILL_LIST    ?= wic_chip/wic_chip_fill.txt
POWER_CHIP_LEVEL   ?= wic_chip
power_lane_results = wic_lane/orfs/results/ihp-sg13g2/wic_lane/base
power_chip_results = wic_chip/orfs/results/ihp-sg13g2/wic_chip/$(POWER_CHIP_VARIANT)
POWER_RELEASE_FILES = $(power_lane_results)/6_final.odb $(power_chip_results)/6_final.odb \
                      $(POWER_FILL_LIST) \
                      signoff/wic_lane/power/instances.tsv signoff/wic_lane/report.json \
                      signoff/$(POWER_CHIP_LEVEL)/power/instances.tsv signoff/$(POWER_CHIP_LEVEL)/report.json

power_cells = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
power_srams = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
POWER_CELL_LIBS = $(power_cells)/sg13g2_stdcell_typ_1p20V_25C.lib $(power_cells)/sg13g2_io_typ_1p2V_3p3V_25C.lib
POWER_SRAM_LIBS = $(power_srams)/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib \
                  $(power_srams)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                  $(power_srams)/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib

# The sign-off's power runs: the lane bench's basic run and the chip's workload, at the period
# that the sign-off gives the first clock
POWER_LANE_PLUSARGS = +test=basic +period_ns=11.764
POWER_CHIP_PLUSARGS = +test=workload +period_ns=11.764
power_bench_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))

power-inputs:
	@rm -rf $(POWER_RELEASE)
	@for file in $(POWER_RELEASE_FILES); do \
	  test -f $(POWER_RELEASE_BUILD)/$$file || { echo "power-inputs: no $(POWER_RELEASE_BUILD)/$$file" >&2; exit 1; }; \
	  mkdir -p $(POWER_RELEASE)/$$(dirname $$file); cp -p $(POWER_RELEASE_BUILD)/$$file $(POWER_RELEASE)/$$file; done
	@cd $(POWER_RELEASE) && sha256sum $(POWER_RELEASE_FILES) > inputs.sha256
	@echo "power-inputs: $(words $(POWER_RELEASE_FILES)) files from $(POWER_RELEASE_BUILD)"

# The flat timing's own extraction, into this folder
power-extract: FLAT_BUILD = $(POWER_FLAT)
power-extract:
	@test -n "$(POWER_LANES)" || { echo "power-extract: no NUM_LANES in rtl/wic_pkg.sv" >&2; exit 1; }
	@rm -rf $(POWER_FLAT) && mkdir -p $(POWER_FLAT)
	@$(call flat_level,$(POWER_RELEASE)/$(power_lane_results)/6_final.odb,wic_lane,)
	@$(call flat_level,$(POWER_RELEASE)/$(power_chip_results)/6_final.odb,wic_chip,wic_lane $(POWER_FLAT)/wic_lane.outline,$(POWER_RELEASE)/$(POWER_FILL_LIST),$(POWER_FLAT)/wic_lane_fill)
	@for index in $$(seq 0 $$(($(POWER_LANES) - 1))); do \
	  $(call flat_level,$(POWER_RELEASE)/$(power_lane_results)/6_final.odb,wic_lane_$$index,,$(POWER_FLAT)/wic_lane_fill_$$index.txt); done

# $(call power_census,NAME,NETLISTS,TOP,BENCH,FILES PLUSARGS): one RTL run dumped into a named
# pipe that scripts/register_duty.py reads as the run goes. Should the run end before it opens
# the pipe, one empty open lets the reader see the end and fail.
power_census = rm -f $(POWER_BUILD)/$(1).fifo && mkfifo $(POWER_BUILD)/$(1).fifo && \
  { $(PYTHON) scripts/register_duty.py --netlist $(2) --top $(3) --liberty $(POWER_CELL_LIBS) \
      --scope $(4).dut --vcd $(POWER_BUILD)/$(1).fifo --out $(POWER_BUILD)/$(1).json > $(POWER_BUILD)/$(1).log 2>&1 & \
    reader=$$!; \
    $(call POWER_SIM_DUMP,$(POWER_BUILD)/$(1).fifo,$(4),$(5)) > $(POWER_BUILD)/$(1)_sim.log 2>&1; run=$$?; \
    if kill -0 $$reader 2>/dev/null; then timeout 10 sh -c ': > $(POWER_BUILD)/$(1).fifo' || true; fi; \
    wait $$reader; census=$$?; rm -f $(POWER_BUILD)/$(1).fifo; \
    grep -q '^BENCH PASS$$' $(POWER_BUILD)/$(1)_sim.log && ! grep -q 'BENCH FAIL' $(POWER_BUILD)/$(1)_sim.log || run=1; \
    cat $(POWER_BUILD)/$(1).log; \
    if [ $$run != 0 ]; then echo "register-duty: the $(1) run failed, see $(POWER_BUILD)/$(1)_sim.log" >&2; exit 1; fi; \
    if [ $$census != 0 ]; then echo "register-duty: the $(1) census failed" >&2; exit 1; fi; }

register-duty:
	@mkdir -p $(POWER_BUILD)
	@$(call power_census,lane_duty,$(POWER_FLAT)/wic_lane.v,wic_lane,wic_lane_tb, \
	  $(KIT_MODELS) $(call design_files,designs/wic_lane.json) $(call power_bench_files,designs/wic_lane.json) \
	  $(POWER_LANE_PLUSARGS))
	@$(call power_census,chip_duty,$(POWER_FLAT)/wic_chip.v $(POWER_FLAT)/wic_lane.v,wic_chip,wic_chip_tb, \
	  $(KIT_MODELS) $(call design_files,design.json) $(call power_bench_files,design.json) $(POWER_CHIP_PLUSARGS))

# $(call power_gates,NAME,BENCH,FILES PLUSARGS): the routed netlists, as extracted, run a bench
# in zero delay with the kit's cell models, and write the activity of every net
power_gates = rm -f $(POWER_BUILD)/$(1)_activity.saif && \
  { $(call POWER_SIM_ACTIVITY,$(POWER_BUILD)/$(1)_activity.saif,$(2),$(KIT_MODELS) $(3)) \
      > $(POWER_BUILD)/$(1)_activity.log 2>&1 || { tail -20 $(POWER_BUILD)/$(1)_activity.log; exit 1; }; } && \
  { grep -q '^BENCH PASS$$' $(POWER_BUILD)/$(1)_activity.log && ! grep -q 'BENCH FAIL' $(POWER_BUILD)/$(1)_activity.log \
      || { echo "power-activity: the $(1) gate-level run failed, see $(POWER_BUILD)/$(1)_activity.log" >&2; exit 1; }; } && \
  { test -s $(POWER_BUILD)/$(1)_activity.saif || { echo "power-activity: no SAIF of the $(1) run" >&2; exit 1; }; } && \
  echo "power-activity: the $(1) run on the routed netlists, BENCH PASS"

power-activity:
	@mkdir -p $(POWER_BUILD)
	@$(call power_gates,chip,wic_chip_tb,$(CHECK_PAD_MODELS) $(POWER_FLAT)/wic_chip.v $(POWER_FLAT)/wic_lane.v \
	  $(call power_bench_files,design.json) $(POWER_CHIP_PLUSARGS))
	@$(call power_gates,lane,wic_lane_tb,$(POWER_FLAT)/wic_lane.v $(call power_bench_files,designs/wic_lane.json) \
	  $(POWER_LANE_PLUSARGS))

# $(call power_flat,NAME,BENCH,NETLISTS,TOP,LANES,TOP_SPEF,SDC): power of every instance from the
# run's activity, summed by lane and part. The chip's lanes take their own extraction with fill.
power_flat = $(PYTHON) scripts/flat_power.py activity --saif $(POWER_BUILD)/$(1)_activity.saif --scope $(2)/dut \
    --out $(POWER_BUILD)/$(1)_activity.tcl && \
  { POWER_LIBS="$(POWER_CELL_LIBS) $(POWER_SRAM_LIBS)" POWER_NETLISTS="$(3)" POWER_TOP=$(4) \
    POWER_BLOCK=wic_lane POWER_BLOCK_COUNT=$(strip $(5)) POWER_TOP_SPEF=$(strip $(6)) \
    POWER_BLOCK_MAP=$(POWER_FLAT)/wic_lane_fill.map POWER_BLOCK_SPEF=$(POWER_FLAT)/wic_lane_%d.spef \
    POWER_SDC=$(strip $(7)) POWER_ACTIVITY=$(POWER_BUILD)/$(1)_activity.tcl \
    POWER_INSTANCES=$(POWER_BUILD)/$(1)_instances.tsv POWER_UNANNOTATED=$(POWER_BUILD)/$(1)_unannotated.txt \
    POWER_COVERAGE=$(POWER_BUILD)/$(1)_coverage.json POWER_REPORT=$(POWER_BUILD)/$(1)_report.txt \
    $(TOOL_POWER_RUN) scripts/flat_power.tcl > $(POWER_BUILD)/$(1)_power.log 2>&1 \
    || { grep -h "^power:" $(POWER_BUILD)/$(1)_power.log || tail -20 $(POWER_BUILD)/$(1)_power.log; exit 1; }; } && \
  grep -h "^power:" $(POWER_BUILD)/$(1)_power.log && grep -q "^power: PASS$$" $(POWER_BUILD)/$(1)_power.log && \
  $(PYTHON) scripts/flat_power.py summary --instances $(POWER_BUILD)/$(1)_instances.tsv \
    --coverage $(POWER_BUILD)/$(1)_coverage.json --lanes $(strip $(5)) --out $(POWER_BUILD)/$(1)_power.json

# The lane alone on its own run stands beside the sign-off's lane figure, on the same footing
flat-power:
	@$(call power_flat,chip,wic_chip_tb,$(POWER_FLAT)/wic_lane.v $(POWER_FLAT)/wic_chip.v,wic_chip,$(POWER_LANES), \
	  $(POWER_FLAT)/wic_chip.spef,constraints/wic_chip_func.sdc)
	@$(call power_flat,lane,wic_lane_tb,$(POWER_FLAT)/wic_lane.v,wic_lane,0,$(POWER_FLAT)/wic_lane.spef, \
	  constraints/wic_lane_func.sdc)

power-levers:
	@$(PYTHON) scripts/power_levers.py --lane $(POWER_BUILD)/lane_duty.json --chip $(POWER_BUILD)/chip_duty.json \
	  --lane-netlist $(POWER_FLAT)/wic_lane.v --cells $(word 1,$(POWER_CELL_LIBS)) --io $(word 2,$(POWER_CELL_LIBS)) \
	  --srams $(POWER_SRAM_LIBS) --lane-power $(POWER_RELEASE)/signoff/wic_lane/power/instances.tsv \
	  --chip-power $(POWER_RELEASE)/signoff/$(POWER_CHIP_LEVEL)/power/instances.tsv --flat $(POWER_BUILD)/chip_power.json --lane-flat $(POWER_BUILD)/lane_power.json \
	  --json $(POWER_BUILD)/levers.json > $(POWER_BUILD)/levers.rst
	@cat $(POWER_BUILD)/levers.rst

power-measure:
	$(MAKE) --no-print-directory power-inputs
	$(MAKE) --no-print-directory power-extract
	$(MAKE) --no-print-directory register-duty
	$(MAKE) --no-print-directory power-activity
	$(MAKE) --no-print-directory flat-power
	$(MAKE) --no-print-directory power-levers
