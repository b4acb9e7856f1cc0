# Scan shift through every chain, and known outputs after reset, on the layouts' netlists

checks_default_goal := $(.DEFAULT_GOAL)

include tools/checks.mk

PYTHON ?= python3
CHECK_BUILD = $(or $(BUILD),build)/checks
CHECK_LANE  = $(CHECK_BUILD)/lane
CHECK_CHIP  = $(CHECK_BUILD)/chip

.PHONY: scan-shift scan-shift-lane scan-capture capture-sdf xcheck xcheck-rtl xcheck-netlist lane-match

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

# Scan capture: load every chain, one capture pulse with scan_en low, unload. The routed
# netlists run with their extracted delays at both corners, and every unloaded bit must equal
# the zero-delay run of the same patterns. A zero-delay survey of many drawn patterns picks the
# few in which the most crossings between clock domains see their source change, and directed
# loads are added for the sources that none of them changed.
CHECK_CAPTURE     = $(CHECK_BUILD)/capture
CAPTURE_CORNERS  ?= slow fast
CAPTURE_SURVEY   ?= 48
CAPTURE_SELECT   ?= 6
CAPTURE_SDF_slow ?=
CAPTURE_SDF_fast ?=
CAPTURE_TB        = tb/scan/scan_capture_chip_tb.sv
CAPTURE_LIBERTY   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Pins as the testbench holds them in a capture, for the directed loads
CAPTURE_HELD = test_mode=1 scan_en=0 sys_rst_n=1 pix_d[5]=1 pix_d[4]=0 pix_d[3]=1 pix_d[2]=0 \
               pix_d[1]=0 pix_d[0]=1 pix_lval=1 pix_fval=0 lnk_ready=1 spi_cs_n=0 spi_mosi=1
CAPTURE_FILES     = $(CHECK_KIT_MODELS) $(CHECK_PAD_MODELS) $(CHECK_CHIP)/wic_chip.v $(CHECK_LANE)/wic_lane.v \
                    $(CAPTURE_TB)
capture_lengths   = $$(sed 's/+scan_length[0-9]=//g' $(CHECK_CHIP)/plusargs.txt)
capture_check     = $(PYTHON) scripts/scan_capture.py --chip-netlist $(CHECK_CHIP)/wic_chip.v \
                    --lane-netlist $(CHECK_LANE)/wic_lane.v --chip-chains $(CHECK_CHIP)/chains.json \
                    --lane-chains $(CHECK_LANE)/chains.json --lengths $(capture_lengths)

# Each level's netlist and parasitics from its routed database, as for flat timing, then one
# SDF of the chip with its four lanes a corner. CAPTURE_SDF_slow or CAPTURE_SDF_fast names an
# SDF to take instead.
capture_extract = FLAT_STEP=extract FLAT_ODB=$(1) FLAT_RULES=$(FLAT_RULES) FLAT_RC='$(FLAT_RC)' \
  FLAT_NETLIST=$(CHECK_CAPTURE)/$(2).v FLAT_SPEF=$(CHECK_CAPTURE)/$(2) FLAT_OUTLINE=$(CHECK_CAPTURE)/$(2).outline \
  FLAT_BLOCK_OUTLINES='$(3)' $(TOOL_FLAT_RUN) scripts/flat_timing.tcl > $(CHECK_CAPTURE)/extract_$(2).log 2>&1 \
  || { grep -h "^flat:" $(CHECK_CAPTURE)/extract_$(2).log || tail -20 $(CHECK_CAPTURE)/extract_$(2).log; exit 1; }

capture-sdf:
	@test -z "$(CHECK_LANE_NETLIST)$(CHECK_CHIP_NETLIST)" || { echo "scan-capture: takes the" \
	  "netlists from the routed databases, not CHECK_LANE_NETLIST or CHECK_CHIP_NETLIST" >&2; exit 1; }
	@for file in $(CHECK_LANE_ODB) $(CHECK_CHIP_ODB); do case $$file in */6_final.odb) ;; \
	  *) echo "scan-capture: $$file is not a routed layout (6_final.odb)" >&2; exit 1;; esac; done
	@test -n "$(CHECK_LANE_ODB)" -a -n "$(CHECK_CHIP_ODB)" || { echo "scan-capture: no routed layouts" >&2; exit 1; }
	@test -n "$(FLAT_LANES)" || { echo "scan-capture: no NUM_LANES in rtl/wic_pkg.sv" >&2; exit 1; }
	@rm -rf $(CHECK_CAPTURE) && mkdir -p $(CHECK_CAPTURE)
	@echo "checks: parasitics of $(CHECK_LANE_ODB) and $(CHECK_CHIP_ODB)"
	@$(call capture_extract,$(CHECK_LANE_ODB),wic_lane,)
	@$(call capture_extract,$(CHECK_CHIP_ODB),wic_chip,wic_lane $(CHECK_CAPTURE)/wic_lane.outline)
	@for corner in $(CAPTURE_CORNERS); do \
	  sdf=$(CHECK_CAPTURE)/wic_chip_$$corner.sdf; \
	  libs="$(FLAT_LIBS_slow)"; test $$corner = slow || libs="$(FLAT_LIBS_fast)"; \
	  given=$$(test $$corner = slow && echo "$(CAPTURE_SDF_slow)" || echo "$(CAPTURE_SDF_fast)"); \
	  if [ -n "$$given" ]; then \
	    test -f "$$given" || { echo "scan-capture: no SDF $$given" >&2; exit 1; }; \
	    echo "checks: $$corner corner from the given SDF $$given"; cp "$$given" $$sdf; continue; \
	  fi; \
	  $(call CHECK_WRITE_SDF,SDF_LIBS="$$libs" SDF_NETLISTS="$(CHECK_CAPTURE)/wic_lane.v $(CHECK_CAPTURE)/wic_chip.v" \
	    SDF_TOP=wic_chip SDF_SPEF=$(CHECK_CAPTURE)/wic_chip_$$corner.spef SDF_BLOCK=wic_lane \
	    SDF_BLOCK_COUNT=$(FLAT_LANES) SDF_BLOCK_SPEF=$(CHECK_CAPTURE)/wic_lane_$$corner.spef \
	    SDF_SDC=constraints/wic_chip_capture.sdc SDF_OUT=$$sdf) > $(CHECK_CAPTURE)/sdf_$$corner.log 2>&1 \
	    || { grep -h "^sdf:" $(CHECK_CAPTURE)/sdf_$$corner.log || tail -20 $(CHECK_CAPTURE)/sdf_$$corner.log; exit 1; }; \
	  grep -h "^sdf:" $(CHECK_CAPTURE)/sdf_$$corner.log; \
	done

scan-capture: checks-chip-chains checks-models capture-sdf
	@echo "checks: scan capture survey, $(CAPTURE_SURVEY) patterns in zero delay"
	@$(call CHECK_SIM_NETLIST,scan_capture_chip_tb,$(CAPTURE_FILES) $$(cat $(CHECK_CHIP)/plusargs.txt) \
	  +capture_patterns=$(CAPTURE_SURVEY)) $(call check_status,$(CHECK_CAPTURE)/survey.log)
	@test "$$(cat $(CHECK_CAPTURE)/survey.log.status)" = 0 || { tail -5 $(CHECK_CAPTURE)/survey.log; \
	  echo "scan-capture FAIL: survey run, see $(CHECK_CAPTURE)/survey.log" >&2; exit 1; }
	@$(capture_check) --survey $(CHECK_CAPTURE)/survey.log --patterns $(CAPTURE_SURVEY) \
	  --select $(CAPTURE_SELECT) --select-out $(CHECK_CAPTURE)/patterns.txt \
	  --liberty $(CAPTURE_LIBERTY) --held $(CAPTURE_HELD) | tee $(CHECK_CAPTURE)/select.log \
	  | grep -E "^(capture:|CAPTURE)"
	@test -s $(CHECK_CAPTURE)/patterns.txt || { echo "scan-capture FAIL: no patterns chosen" >&2; exit 1; }
	@echo "checks: scan capture of $$(cat $(CHECK_CAPTURE)/patterns.txt), zero delay and annotated at $(CAPTURE_CORNERS)"
	@$(call CHECK_SIM_NETLIST,scan_capture_chip_tb,$(CAPTURE_FILES) $$(cat $(CHECK_CHIP)/plusargs.txt) \
	  $$(cat $(CHECK_CAPTURE)/patterns.txt)) $(call check_status,$(CHECK_CAPTURE)/zero.log)
	@for corner in $(CAPTURE_CORNERS); do \
	  ( $(call CHECK_SIM_ANNOTATED,scan_capture_chip_tb,dut,$(CHECK_CAPTURE)/wic_chip_$$corner.sdf,$$corner, \
	      $(CHECK_CAPTURE)/violations_$$corner.txt,$(CAPTURE_FILES) $$(cat $(CHECK_CHIP)/plusargs.txt) \
	      $$(cat $(CHECK_CAPTURE)/patterns.txt)) $(call check_status,$(CHECK_CAPTURE)/$$corner.log) ) & \
	done; wait
	@status=0; for run in zero $(CAPTURE_CORNERS); do \
	  test "$$(cat $(CHECK_CAPTURE)/$$run.log.status)" = 0 || { status=1; \
	    echo "scan-capture: $$run run ended with exit $$(cat $(CHECK_CAPTURE)/$$run.log.status)" >&2; }; done; \
	  runs=; for corner in $(CAPTURE_CORNERS); do \
	    $(call CHECK_SIM_ANNOTATION_COUNTS,$(CHECK_CAPTURE)/$$corner.log) > $(CHECK_CAPTURE)/$$corner.counts || status=1; \
	    runs="$$runs --run $$corner=$(CHECK_CAPTURE)/$$corner.log --annotation $$corner=$(CHECK_CAPTURE)/$$corner.counts"; \
	  done; \
	  $(capture_check) --reference $(CHECK_CAPTURE)/zero.log $$runs \
	    --patterns $$(sed 's/^+capture_patterns=\([0-9]*\).*/\1/' $(CHECK_CAPTURE)/patterns.txt) \
	    --crossings $(CHECK_CAPTURE)/crossings.tsv > $(CHECK_CAPTURE)/check.log 2>&1 || status=1; \
	  cat $(CHECK_CAPTURE)/check.log; \
	  if [ $$status = 0 ] && tail -1 $(CHECK_CAPTURE)/check.log | grep -q "^CAPTURE PASS$$"; then \
	    echo "scan-capture PASS at $(CAPTURE_CORNERS) ($(CHECK_CAPTURE))"; \
	  else echo "scan-capture FAIL, see $(CHECK_CAPTURE)" >&2; exit 1; fi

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

# The lane's RTL beside the lane of a reference commit (release 1.2 by default), every output
# compared in every cycle. The reference's modules are renamed ref_*, so both stand in one run.
CHECK_MATCH     = $(CHECK_BUILD)/lane_match
LANE_MATCH_REF  ?= 2914d86
LANE_MATCH_RTL  ?= $(wildcard $(call design_files,designs/wic_lane.json))
LANE_MATCH_RUNS ?= tiles:1 tiles:2 random:3
LANE_MATCH_ARGS ?=

lane-match: checks-models
	@test -n "$(strip $(LANE_MATCH_RTL))" || { echo "checks: no lane RTL from designs/wic_lane.json" >&2; exit 1; }
	@rm -rf $(CHECK_MATCH) && mkdir -p $(CHECK_MATCH)/reference
	@echo "checks: lane RTL against the lane of $(LANE_MATCH_REF)"
	@for file in $(LANE_MATCH_RTL); do \
	  git show $(LANE_MATCH_REF):$$file > $(CHECK_MATCH)/reference/$$(basename $$file) \
	    || { echo "checks: no $$file at $(LANE_MATCH_REF)" >&2; exit 1; }; \
	done
	@modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(CHECK_MATCH)/reference/*.sv | paste -sd'|'); \
	  test -n "$$modules" || { echo "checks: no module in the reference" >&2; exit 1; }; \
	  sed -i -E "s/\b($$modules)\b/ref_\1/g" $(CHECK_MATCH)/reference/*.sv
	@failed=0; for run in $(LANE_MATCH_RUNS); do \
	  log=$(CHECK_MATCH)/$${run%%:*}_$${run##*:}.log; \
	  status=0; $(call CHECK_SIM_RTL,lane_match_tb,$(LANE_MATCH_RTL) $(CHECK_MATCH)/reference/*.sv \
	    $(CHECK_KIT_MODELS) tb/match/lane_match_tb.sv +run=$${run%%:*} +seed=$${run##*:} $(LANE_MATCH_ARGS)) > $$log 2>&1 || status=$$?; \
	  grep -h -E "^(run |MATCH FAIL)" $$log | head -12; \
	  if [ $$status = 0 ] && grep -q "^MATCH PASS$$" $$log; then :; \
	  else echo "lane-match FAIL: run $$run, exit $$status, see $$log" >&2; failed=1; fi; \
	done; \
	test $$failed = 0 && echo "lane-match PASS ($(CHECK_MATCH))"

.PHONY: checks-models

.DEFAULT_GOAL := $(checks_default_goal)
