# Checks across both levels: flat timing, and static drop and current density of the supplies

signoff_checks_default_goal := $(.DEFAULT_GOAL)

include tools/signoff_checks.mk

PYTHON ?= python3

.PHONY: flat-timing ir-em

# Flat timing
#
# Each level's routed database gives its netlist and extraction; the chip is then linked with
# every lane instance and timed in one session per corner and mode. The checks take the
# routed layouts as they stand, so every call redoes them (about a minute).
#
# The chip's metal fill is loaded into each level before extraction, from the list that the
# chip's flow writes from its GDS (chip-fill-list), so that list and the GDS are brought up
# to date first. The fill over a lane differs from lane to lane, since the lanes stand at
# different places on its grid, so each lane instance is extracted with its own share.
# FLAT_FILL= times without fill.
#
# The sign-off's own extraction reads the final DEF, which holds no fill. OpenROAD's extraction
# ignores fill shapes, and the fill over each lane stands in the lane's obstruction on Metal1
# to TopMetal1, which the sign-off's routing check counts as a short. The fill is timed here.
FLAT_BUILD     = $(or $(BUILD),build)/flat
FLAT_LANE_ODB ?= $(or $(LANE_RESULTS),build/wic_lane/orfs/results/ihp-sg13g2/wic_lane/base)/6_final.odb
FLAT_CHIP_ODB ?= $(or $(CHIP_RESULTS),build/wic_chip/orfs/results/ihp-sg13g2/wic_chip/base)/6_final.odb
FLAT_RULES    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
FLAT_FILL     ?= $(CHIP_FILL_LIST)
FLAT_FILL_REACH = 10
FLAT_MODES     = func shift capture
FLAT_CORNERS   = slow fast
FLAT_LANES    ?= $(shell sed -n 's/.*parameter int NUM_LANES *= *\([0-9]*\).*/\1/p' rtl/wic_pkg.sv)
FLAT_LIMITS    = signoff/wic_chip.limits.toml signoff/wic_chip.toml

# Capacitance scale of each RC corner: max RC at the slow corner, min RC at the fast one
FLAT_RC = slow 1.12 fast 0.88

flat_cells = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
flat_srams = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
flat_libs  = $(flat_cells)/sg13g2_stdcell_$(1).lib $(flat_cells)/sg13g2_io_$(2).lib \
             $(flat_srams)/RM_IHPSG13_1P_2048x64_c2_bm_bist_$(3).lib \
             $(flat_srams)/RM_IHPSG13_2P_512x32_c2_bm_bist_$(3).lib \
             $(flat_cells)/RM_IHPSG13_1P_64x64_c2_bm_bist_$(3).lib
FLAT_LIBS_slow = $(call flat_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
FLAT_LIBS_fast = $(call flat_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# Port budgets from the limits, as a Tcl list: one entry per [[timing.port]] with a delay
define FLAT_PORTS_PY
import sys, tomllib
budgets = []
for path in sys.argv[1:]:
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    for entry in limits.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for direction in ("input", "output"):
            if direction + "_ns" not in entry or names == ["*"]:
                continue
            modes = entry.get("modes", ["func", "shift"])
            both_edges = int(entry.get("both_edges", False))
            budgets.append("{names {%s} direction %s modes {%s} both_edges %d}"
                           % (" ".join(names), direction, " ".join(modes), both_edges))
if not budgets:
    sys.exit("no port budgets in " + " ".join(sys.argv[1:]))
print("set port_budgets {\n  " + "\n  ".join(budgets) + "\n}")
endef
export FLAT_PORTS_PY

flat_level = FLAT_STEP=extract FLAT_ODB=$(1) FLAT_RULES=$(FLAT_RULES) FLAT_RC='$(FLAT_RC)' \
  FLAT_NETLIST=$(FLAT_BUILD)/$(2).v FLAT_SPEF=$(FLAT_BUILD)/$(2) FLAT_OUTLINE=$(FLAT_BUILD)/$(2).outline \
  FLAT_BLOCK_OUTLINES='$(3)' FLAT_FILL=$(4) FLAT_FILL_REACH=$(FLAT_FILL_REACH) FLAT_BLOCK_FILL=$(5) \
  $(TOOL_FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_BUILD)/extract_$(2).log 2>&1 \
  || { grep -h "^flat:" $(FLAT_BUILD)/extract_$(2).log || tail -20 $(FLAT_BUILD)/extract_$(2).log; exit 1; }; \
  grep -h "^flat:" $(FLAT_BUILD)/extract_$(2).log

# Lane parasitics at a corner: one extraction for all instances, or with fill one each
flat_lane_spef = $(if $(FLAT_FILL),FLAT_BLOCK_MAP=$(FLAT_BUILD)/wic_lane_fill.map \
  FLAT_BLOCK_SPEF=$(FLAT_BUILD)/wic_lane_%d_$(1).spef,FLAT_BLOCK_SPEF=$(FLAT_BUILD)/wic_lane_$(1).spef)

flat-timing: $(FLAT_FILL)
	@for file in $(FLAT_LANE_ODB) $(FLAT_CHIP_ODB); do \
	  test -f $$file || { echo "flat-timing: no routed layout $$file" >&2; exit 1; }; done
	@test -n "$(FLAT_LANES)" || { echo "flat-timing: no NUM_LANES in rtl/wic_pkg.sv" >&2; exit 1; }
	@rm -rf $(FLAT_BUILD) && mkdir -p $(FLAT_BUILD)
	@$(call flat_level,$(FLAT_LANE_ODB),wic_lane,)
	@$(call flat_level,$(FLAT_CHIP_ODB),wic_chip,wic_lane $(FLAT_BUILD)/wic_lane.outline,$(FLAT_FILL),$(FLAT_BUILD)/wic_lane_fill)
	@$(if $(FLAT_FILL),for index in $$(seq 0 $$(($(FLAT_LANES) - 1))); do \
	  $(call flat_level,$(FLAT_LANE_ODB),wic_lane_$$index,,$(FLAT_BUILD)/wic_lane_fill_$$index.txt); done)
	@$(PYTHON) -c "$$FLAT_PORTS_PY" $(FLAT_LIMITS) > $(FLAT_BUILD)/ports.tcl
	@failed=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  run=$(FLAT_BUILD)/$${mode}_$$corner; \
	  libs="$(FLAT_LIBS_slow)"; test $$corner = slow || libs="$(FLAT_LIBS_fast)"; \
	  FLAT_STEP=time FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" \
	    FLAT_NETLISTS="$(FLAT_BUILD)/wic_lane.v $(FLAT_BUILD)/wic_chip.v" FLAT_TOP=wic_chip \
	    FLAT_BLOCK=wic_lane FLAT_BLOCK_COUNT=$(FLAT_LANES) \
	    FLAT_TOP_SPEF=$(FLAT_BUILD)/wic_chip_$$corner.spef $(call flat_lane_spef,$$corner) \
	    FLAT_SDC=constraints/wic_chip_$$mode.sdc FLAT_PORTS=$(FLAT_BUILD)/ports.tcl \
	    FLAT_STRIP_MODE=func FLAT_STRIP_FROM='u_core.u_strip_buf.u_strip_p*.u_macro/A_CLK' \
	    FLAT_STRIP_THROUGH='sd_data[*]' FLAT_REPORT=$$run.rpt FLAT_RESULT=$$run.tsv \
	    FLAT_LINK_SOFT_RESET='u_core.u_clkrst.u_lnk_soft_rst_sync.stage2*' \
	    FLAT_LINK_OUTPUT_FLOPS='u_core.u_lnk_tx.lnk_valid* u_core.u_lnk_tx.lnk_d?*' \
	    $(TOOL_FLAT_RUN) scripts/flat_timing.tcl > $$run.log 2>&1 || failed=1; \
	  grep -h "^flat:" $$run.log || { tail -20 $$run.log; failed=1; }; \
	  grep -q "^flat: PASS $$mode $$corner$$" $$run.log || failed=1; \
	done; done; \
	if [ $$failed = 0 ]; then echo "flat-timing PASS"; else echo "flat-timing FAIL, see $(FLAT_BUILD)" >&2; exit 1; fi

# Static drop and current density
#
# Read from each level's whole sign-off run. The drop limit of both levels together is the sum
# of the levels' own shares (2% at the top, 1% in a lane).
IR_BUILD     = $(or $(BUILD),build)/ir
IR_LANE_RUN ?= $(or $(BUILD),build)/signoff/wic_lane
IR_CHIP_RUN ?= $(or $(BUILD),build)/signoff/wic_chip
IR_TECH_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_TOTAL_PCT = $(shell $(PYTHON) -c 'import sys, tomllib; \
  print(sum(tomllib.load(open(path, "rb"))["limits"]["ir_drop_pct"] for path in sys.argv[1:]))' \
  signoff/wic_chip.limits.toml signoff/wic_lane.limits.toml)

ir-em:
	@test -n "$(IR_TOTAL_PCT)" || { echo "ir-em: no ir_drop_pct in the limits" >&2; exit 1; }
	$(PYTHON) scripts/ir_em.py --lane-run $(IR_LANE_RUN) --chip-run $(IR_CHIP_RUN) --lane-cell wic_lane \
	  --rails VDD VSS --grounds VSS --total-pct $(IR_TOTAL_PCT) --tech-lef $(IR_TECH_LEF) \
	  --summary $(IR_BUILD)/summary.txt

.DEFAULT_GOAL := $(signoff_checks_default_goal)
