# Roscoff-WIC: model, benches, both levels of layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

ROOT := $(abspath .)
BUILD ?= build
PYTHON ?= python3

# Tool command lines, shared stamps, then each level's flow
include tools/tools.mk
include tools/sim.mk
include flow/common.mk
include flow/wic_lane/flow.mk
include flow/wic_chip/flow.mk
include flow/checks.mk
include flow/signoff_checks.mk
include flow/race.mk
include flow/handoff.mk
include flow/power.mk
include flow/window.mk

.PHONY: help model cases cases-check bench bench-lane bench-chip early ci signoff signal-layers

help:
	@echo "make model        reference model checks"
	@echo "make cases        regenerate tests/cases from the model"
	@echo "make cases-check  the committed cases equal a fresh generation"
	@echo "make bench        both testbenches on the RTL"
	@echo "make ci           what CI runs on every landing"
	@echo "make signoff      both levels from a clean checkout to GDS, their sign-off and the project checks"
	@echo "make handoff      the hand-off views of the signed-off layouts and their manifest (RUN=chip_NN)"
	@echo "make board-timing the board timing sheet's tables from the flat timing (RUN=chip_NN)"

# Reference model
model:
	$(PYTHON) model/check_range.py
	$(PYTHON) model/check_tree.py
	$(PYTHON) model/check_roundtrip.py
	$(PYTHON) model/check_cycles.py
	$(PYTHON) model/check_blanking.py
	$(PYTHON) model/check_trailer.py
	$(PYTHON) model/check_cases.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r --exclude=README.rst tests/cases $(BUILD)/cases

# Testbenches on the RTL
bench: bench-lane bench-chip

# The sign-off's own bench build; see tools/README.rst for why not the event simulator
bench-lane:
	signoff run signoff/wic_lane.toml --only design,bench --out $(BUILD)/signoff/bench-lane

bench-chip:
	signoff run signoff/wic_chip.toml --only design,bench --out $(BUILD)/signoff/bench-chip

# Signal wires, vias and ports on Metal1 to Metal5
SIGNAL_DIE_UM = $(shell sed -n 's/^export CHIP_DIE_SIZE *?= *//p' flow/wic_chip/config.mk)

SIGNAL_LAYERS_DEF ?= $(CHIP_BUILD)/wic_chip_6_final.def

signal-layers: $(SIGNAL_LAYERS_DEF)
	$(PYTHON) scripts/check_signal_layers.py $< --die-um $(SIGNAL_DIE_UM)

# TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR) on the chip's GDS,
# and the small cases that the check must pass or fail
TM2_SPACE_GDS   ?= $(CHIP_GDS)
TM2_SPACE_BUILD  = $(BUILD)/checks/tm2_space
TM2_CASES_BUILD  = $(BUILD)/checks/tm2_space_cases

.PHONY: tm2-space tm2-space-cases
tm2-space:
	@test -f "$(TM2_SPACE_GDS)" || { echo "tm2-space: no chip GDS $(TM2_SPACE_GDS)" >&2; exit 1; }
	@mkdir -p $(TM2_SPACE_BUILD)
	$(TOOL_GDS_SCRIPT) scripts/check_tm2_space.py -rd gds=$(TM2_SPACE_GDS) -rd cell=wic_chip \
	  -rd report=$(TM2_SPACE_BUILD)/markers.tsv

tm2-space-cases:
	@rm -rf $(TM2_CASES_BUILD) && mkdir -p $(TM2_CASES_BUILD)
	@$(TOOL_GDS_SCRIPT) scripts/tm2_space_cases.py -rd out=$(TM2_CASES_BUILD)
	@failed=0; while IFS=$$'\t' read -r name verdict markers; do \
	  status=0; $(TOOL_GDS_SCRIPT) scripts/check_tm2_space.py -rd gds=$(TM2_CASES_BUILD)/$$name.gds \
	    -rd cell=case -rd report=$(TM2_CASES_BUILD)/$$name.tsv > $(TM2_CASES_BUILD)/$$name.log 2>&1 || status=$$?; \
	  found=$$(grep -c '^TM2.bR' $(TM2_CASES_BUILD)/$$name.tsv || true); \
	  if [ $$verdict = pass ]; then want=0; else want=1; fi; \
	  if [ $$status = $$want ] && [ "$$found" = $$markers ]; then echo "tm2-space case $$name: $$verdict as expected"; \
	  else echo "tm2-space case $$name: exit $$status with $$found marker(s), expected $$verdict with $$markers" >&2; \
	    cat $(TM2_CASES_BUILD)/$$name.log >&2; failed=1; fi; \
	done < $(TM2_CASES_BUILD)/cases.tsv; \
	test $$failed = 0 && echo "tm2-space-cases PASS"

# Sign-off: constraints early at every level, then whole runs
early: lane-early chip-early

# One sign-off run a level for the checks on the RTL. Coverage builds its own instrumented
# bench, which runs beside the plain one, so it adds little to the run. Then the lane's flow
# to placement with its checks and the equivalence of its placed netlist, and the early
# checks of both levels on their placed layouts. The chip's placement needs the lane's
# timing views, and its early check needs the layout's scan stitch: synthesis's netlist
# drives the scan outputs from the lanes, where the layout holds them with scan_en.
CI_CHECKS = lock,design,bench,coverage,mutants

ci: model cases-check tm2-space-cases
	signoff run signoff/wic_lane.toml --only $(CI_CHECKS) -j $(TOOL_THREADS) --out $(BUILD)/signoff/ci-lane
	signoff run signoff/wic_chip.toml --only $(CI_CHECKS) -j $(TOOL_THREADS) --out $(BUILD)/signoff/ci-chip
	$(MAKE) lane-match
	$(MAKE) ci-lane
	$(MAKE) chip-def
	$(MAKE) chip-early

# Both levels from a clean checkout: the lane's layout and its whole sign-off, the chip's
# layout and its whole sign-off, then the project's own checks on the chip. The link reset
# race sweep (make race-sweep) runs on the same layouts apart. Every step runs
# even where an earlier one failed; the target fails if any step did.
SIGNOFF_STEPS = lane-signoff chip-signoff chip-pads chip-utilisation scan-shift scan-capture xcheck \
                flat-timing ir-em signal-layers tm2-space

.PHONY: signoff
signoff:
	@failed=; for step in $(SIGNOFF_STEPS); do \
	  echo "make $@: $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make $@: failed:$$failed" >&2; exit 1; fi; \
	echo "make $@: every step ended without error"
