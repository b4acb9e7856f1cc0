# Scan shift through every chain, and known outputs after reset, on the layouts' netlists

checks_default_goal := $(.DEFAULT_GOAL)

include tools/checks.mk

PYTHON ?= python3
CHECK_BUILD = $(or $(BUILD),build)/checks
CHECK_LANE  = $(CHECK_BUILD)/lane
CHECK_CHIP  = $(CHECK_BUILD)/chip

.PHONY: scan-shift scan-shift-lane xcheck xcheck-rtl xcheck-netlist

# Netlists: the latest stage of each level with its chains stitched, written with the scan
# outputs that the equivalence copies drop. A later stage that is older than placement was
# left by an earlier run, so the newest file wins.
check_newest = $(firstword $(shell ls -t $(wildcard $(foreach stage,6_final 5_route 4_cts 3_place,$(1)/$(stage).odb)) 2>/dev/null))

CHECK_LANE_RESULTS ?= $(or $(LANE_RESULTS),$(abspath build/wic_lane/orfs/results/ihp-sg13g2/wic_lane/base))
CHECK_CHIP_RESULTS ?= $(or $(CHIP_RESULTS),$(abspath build/wic_chip/orfs/results/ihp-sg13g2/wic_chip/base))
CHECK_LANE_ODB     ?= $(call check_newest,$(CHECK_LANE_RESULTS))
CHECK_CHIP_ODB     ?= $(call check_newest,$(CHECK_CHIP_RESULTS))
CHECK_LANE_STITCH  ?= $(subst /results/,/reports/,$(CHECK_LANE_RESULTS))/scan_chains.txt
CHECK_CHIP_STITCH  ?= $(subst /results/,/reports/,$(CHECK_CHIP_RESULTS))/scan_chains.txt
CHECK_LANE_NETLIST ?=
CHECK_CHIP_NETLIST ?=

# The checks take the layouts as they stand and never run a flow. Writing and tracing a
# netlist takes seconds, so both are redone on every call. CHECK_LANE_NETLIST or
# CHECK_CHIP_NETLIST names a netlist to take instead of the database, and an empty
# CHECK_LANE_STITCH or CHECK_CHIP_STITCH leaves out the comparison with the report.
# $(call check_netlist,LEVEL,ODB,STITCH_REPORT,OUT_DIR,NETLIST)
define check_netlist
	@mkdir -p $(4) && rm -f $(4)/$(1).v $(4)/scan_chains.txt $(4)/chains.json $(4)/plusargs.txt
	@if [ -n "$(3)" ]; then \
	  test -f "$(3)" || { echo "checks: no stitching report $(3)" >&2; exit 1; }; \
	  cp $(3) $(4)/scan_chains.txt; \
	else echo "checks: $(1) chains not compared with a stitching report"; fi
	@if [ -n "$(5)" ]; then \
	  echo "checks: $(1) netlist $(5)"; cp $(5) $(4)/$(1).v; \
	else \
	  test -n "$(2)" || { echo "checks: no $(1) layout with scan chains (3_place.odb or later)" >&2; exit 1; }; \
	  test -z "$(3)" || test ! "$(3)" -nt "$(2)" || { echo "checks: $(3) is newer than $(2)," \
	    "so the $(1) layout is being redone or stopped after stitching" >&2; exit 1; }; \
	  echo "checks: $(1) netlist from $(2)"; \
	  $(call CHECK_WRITE_NETLIST,$(2),$(4)/$(1).v) > $(4)/write_netlist.log 2>&1 \
	    || { tail -20 $(4)/write_netlist.log; exit 1; }; \
	fi
endef

# Chains traced in the netlists and held against the stitching reports. The chip's chain k
# runs through segment k of every lane, whose length comes from the lane's own trace.
# $(call check_trace,OUT_DIR,NETLIST,OPTIONS)
define check_trace
	@status=0; report=$$(test ! -f $(1)/scan_chains.txt || echo "--report $(1)/scan_chains.txt"); \
	  $(PYTHON) scripts/scan_chains.py $(2) $$report --json $(1)/chains.json --plusargs $(1)/plusargs.txt \
	    $(3) > $(1)/trace.log 2>&1 || status=$$?; \
	  cat $(1)/trace.log; test $$status = 0 || { rm -f $(1)/plusargs.txt; exit 1; }
endef

.PHONY: checks-lane-netlist checks-chip-netlist checks-lane-chains checks-chip-chains

checks-lane-netlist:
	$(call check_netlist,wic_lane,$(CHECK_LANE_ODB),$(CHECK_LANE_STITCH),$(CHECK_LANE),$(CHECK_LANE_NETLIST))

checks-chip-netlist:
	$(call check_netlist,wic_chip,$(CHECK_CHIP_ODB),$(CHECK_CHIP_STITCH),$(CHECK_CHIP),$(CHECK_CHIP_NETLIST))

checks-lane-chains: checks-lane-netlist
	$(call check_trace,$(CHECK_LANE),$(CHECK_LANE)/wic_lane.v,--top wic_lane --clock clk)

checks-chip-chains: checks-chip-netlist checks-lane-chains
	$(call check_trace,$(CHECK_CHIP),$(CHECK_CHIP)/wic_chip.v,--top wic_chip --clock sys_clk \
	  --macro wic_lane=$(CHECK_LANE)/chains.json)

# A run passes on exit 0 with its pass line; anything else, a time-out included, fails
# $(call check_result,WORD,LOG)
define check_result
	@grep -h -E "^(chain |xcheck:|$(1) FAIL)" $(2) | head -30 || true
	@status=$$(cat $(2).status); \
	  if [ "$$status" = 0 ] && grep -q "^$(1) PASS$$" $(2); then echo "$(1) PASS ($(2))"; \
	  else echo "$(1) FAIL: exit $$status, see $(2)" >&2; exit 1; fi
endef

check_status = > $(1) 2>&1 && echo 0 > $(1).status || echo $$? > $(1).status

CHECK_KIT_MODELS = $(KIT_MODELS)
CHECK_SCAN_TB    = tb/scan/scan_shifter.sv
CHECK_PAD_MODELS = tb/scan/bondpad_70x70.sv

checks-models:
	@test -n "$(strip $(CHECK_KIT_MODELS))" || { echo "checks: no cell models (KIT_MODELS)" >&2; exit 1; }

# Scan shift: four chains at 25 MHz in shift mode, patterns longer than the chains
scan-shift-lane: checks-lane-chains checks-models
	@echo "checks: scan shift through the lane's four segments"
	@$(call CHECK_SIM_NETLIST,scan_shift_lane_tb,$(CHECK_KIT_MODELS) $(CHECK_LANE)/wic_lane.v \
	  $(CHECK_SCAN_TB) tb/scan/scan_shift_lane_tb.sv $$(cat $(CHECK_LANE)/plusargs.txt)) \
	  $(call check_status,$(CHECK_LANE)/scan_shift.log)
	$(call check_result,SCAN,$(CHECK_LANE)/scan_shift.log)

scan-shift: checks-chip-chains checks-models
	@echo "checks: scan shift through the chip's four chains, lanes linked from their netlist"
	@$(call CHECK_SIM_NETLIST,scan_shift_chip_tb,$(CHECK_KIT_MODELS) $(CHECK_PAD_MODELS) \
	  $(CHECK_CHIP)/wic_chip.v $(CHECK_LANE)/wic_lane.v $(CHECK_SCAN_TB) tb/scan/scan_shift_chip_tb.sv \
	  $$(cat $(CHECK_CHIP)/plusargs.txt)) $(call check_status,$(CHECK_CHIP)/scan_shift.log)
	$(call check_result,SCAN,$(CHECK_CHIP)/scan_shift.log)

# Outputs known after reset, from all-X, on the RTL and on the chip's netlist
CHECK_CHIP_RTL ?= $(wildcard $(call design_files,design.json))
CHECK_XCHECK_ARGS ?=

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: checks-models
	@test -n "$(strip $(CHECK_CHIP_RTL))" || { echo "checks: no chip RTL from design.json" >&2; exit 1; }
	@mkdir -p $(CHECK_BUILD)/xcheck
	@echo "checks: outputs after reset, chip RTL"
	@$(call CHECK_SIM_RTL,xcheck_chip_tb,$(CHECK_CHIP_RTL) $(CHECK_KIT_MODELS) \
	  tb/xcheck/xcheck_chip_tb.sv $(CHECK_XCHECK_ARGS)) $(call check_status,$(CHECK_BUILD)/xcheck/rtl.log)
	$(call check_result,XCHECK,$(CHECK_BUILD)/xcheck/rtl.log)

xcheck-netlist: checks-chip-netlist checks-lane-netlist checks-models
	@mkdir -p $(CHECK_BUILD)/xcheck
	@echo "checks: outputs after reset, chip netlist with the lanes' netlist"
	@$(call CHECK_SIM_NETLIST,xcheck_chip_tb,$(CHECK_KIT_MODELS) $(CHECK_PAD_MODELS) \
	  $(CHECK_CHIP)/wic_chip.v $(CHECK_LANE)/wic_lane.v tb/xcheck/xcheck_chip_tb.sv $(CHECK_XCHECK_ARGS)) \
	  $(call check_status,$(CHECK_BUILD)/xcheck/netlist.log)
	$(call check_result,XCHECK,$(CHECK_BUILD)/xcheck/netlist.log)

.PHONY: checks-models

.DEFAULT_GOAL := $(checks_default_goal)
