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
include flow/eco_source.mk
include flow/wic_chip_tile_crc/flow.mk
include flow/eco_link_reset_source.mk
include flow/wic_chip_link_reset/flow.mk
include flow/checks.mk
include flow/signoff_checks.mk
include flow/eco_checks.mk
include flow/lr_checks.mk
include flow/race.mk
include flow/handoff.mk
include flow/power.mk

.PHONY: help model cases cases-check eco-model bench bench-lane bench-chip early ci signoff signal-layers

help:
	@echo "make model        reference model checks"
	@echo "make cases        regenerate tests/cases from the model"
	@echo "make cases-check  the committed cases equal a fresh generation"
	@echo "make eco-model    release 1.1's model checks and cases in the patched copy"
	@echo "make bench        both testbenches on the RTL"
	@echo "make eco-source   release 1.1's patched sources in $(BUILD)/eco/tile_crc/src (eco-synth: their synthesis)"
	@echo "make eco-checks   the project checks on release 1.1's chip (eco-pads, eco-scan-shift ...)"
	@echo "make ci           what CI runs on every landing"
	@echo "make lr-source    release 1.2's patched sources in $(BUILD)/eco/link_reset/src (lr-synth: their synthesis)"
	@echo "make lr-checks    the project checks on release 1.2's chip (lr-pads, lr-scan-shift ...)"
	@echo "make signoff      every level of release 1.2 from a clean checkout to GDS, and sign-off"
	@echo "make signoff-1.1  release 1.1's chip signed off, with its project checks"
	@echo "make signoff-1.0  release 1.0's chip signed off, with its project checks"
	@echo "make handoff      the hand-off views of the signed-off layouts and their manifest (RUN=chip_NN)"
	@echo "make board-timing the board timing sheet's tables from the flat timing (RUN=chip_NN)"
	@echo "make eco-handoff  release 1.1's hand-off in $(BUILD)/handoff_tile_crc (eco-board-timing: its sheet)"

# Reference model
model:
	$(PYTHON) model/check_range.py
	$(PYTHON) model/check_tree.py
	$(PYTHON) model/check_roundtrip.py
	$(PYTHON) model/check_cycles.py
	$(PYTHON) model/check_blanking.py
	$(PYTHON) model/check_cases.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r --exclude=README.rst tests/cases $(BUILD)/cases

# Release 1.1's model checks in the patched copy, whose cases its own model wrote. Release 1.0's
# cases must have come out unchanged, since the stream is 1.0's with TILE_CHECK at 0. Only the
# checks that the patch touches run again.
eco-model: eco-source
	diff -r --exclude=README.rst --exclude='crc_*' tests/cases $(ECO_SOURCE)/tests/cases
	$(PYTHON) $(ECO_SOURCE)/model/check_trailer.py
	$(PYTHON) $(ECO_SOURCE)/model/check_blanking.py
	$(PYTHON) $(ECO_SOURCE)/model/check_cases.py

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

# Sign-off: constraints early at every level, then whole runs
early: lane-early chip-early

# One sign-off run a level for the checks on the RTL. Coverage builds its own instrumented
# bench, which runs beside the plain one, so it adds little to the run.
CI_CHECKS = lock,design,bench,coverage,mutants

# Release 1.1's RTL and bench are released and unchanged: CI runs its bench, and its coverage
# and mutants are left to make signoff-1.1, so that the patched level of release 1.2 can take
# them within CI's time
CI_BENCH_CHECKS = lock,design,bench

ci: model cases-check
	signoff run signoff/wic_lane.toml --only $(CI_CHECKS) -j $(TOOL_THREADS) --out $(BUILD)/signoff/ci-lane
	signoff run signoff/wic_chip.toml --only $(CI_CHECKS) -j $(TOOL_THREADS) --out $(BUILD)/signoff/ci-chip
	$(MAKE) eco-source eco-model
	signoff run signoff/wic_chip_tile_crc.toml --only $(CI_BENCH_CHECKS) -j $(TOOL_THREADS) --out $(BUILD)/signoff/ci-chip-tile-crc
	$(MAKE) lr-source
	signoff run signoff/wic_chip_link_reset.toml --only $(CI_CHECKS) -j $(TOOL_THREADS) --out $(BUILD)/signoff/ci-chip-link-reset
	$(MAKE) ci-lane
	$(MAKE) chip-early
	$(MAKE) eco-early
	$(MAKE) lr-early

# Every level as release 1.2 ships it, from a clean checkout: the lane's layout and its whole
# sign-off; release 1.0's chip and release 1.1's ECO, rebuilt as the next ECO's start and each
# held to its release's final DEF; release 1.2's ECO, its whole sign-off, the project's own
# checks on its layout, and the link reset race on both releases, which fails on release
# 1.1 by design (its window is the measurement). make signoff-1.1 and
# signoff-1.0 sign off the earlier releases' chips with the same checks. Every step runs even
# where an earlier one failed; the target fails if any step did.
SIGNOFF_STEPS = lane-signoff eco-start-check eco-gds lr-start-check lr-gds lr-signoff $(LR_CHECK_STEPS) \
                race-sweeps
SIGNOFF_1_1_STEPS = lane-signoff eco-start-check eco-gds eco-frozen-check eco-signoff $(ECO_CHECK_STEPS)
SIGNOFF_1_0_STEPS = lane-signoff chip-signoff chip-pads chip-utilisation scan-shift scan-capture xcheck \
                    flat-timing ir-em signal-layers

signoff_steps = @failed=; for step in $(1); do \
	  echo "make $@: $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make $@: failed:$$failed" >&2; exit 1; fi; \
	echo "make $@: every step ended without error"

.PHONY: signoff-1.0 signoff-1.1
signoff:
	$(call signoff_steps,$(SIGNOFF_STEPS))

signoff-1.1:
	$(call signoff_steps,$(SIGNOFF_1_1_STEPS))

signoff-1.0:
	$(call signoff_steps,$(SIGNOFF_1_0_STEPS))
