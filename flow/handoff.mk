# Hand-off: the views of both levels from the layouts that make signoff built, with a manifest

handoff_default_goal := $(.DEFAULT_GOAL)

.PHONY: handoff board-timing

# The chip's layout, its sign-off, fill and flat timing. HANDOFF_CHIP_RELEASE names the release
# that the hand-off delivers.
HANDOFF          = $(or $(BUILD),build)/handoff
HANDOFF_WORK     = $(or $(BUILD),build)/handoff_work
HANDOFF_CHIP_RUN ?= $(or $(BUILD),build)/signoff/wic_chip
HANDOFF_CHIP_ODB = $(CHIP_RESULTS)/6_final.odb
HANDOFF_CHIP_GDS = $(CHIP_GDS)
HANDOFF_CHIP_DEF = $(CHIP_BUILD)/wic_chip_6_final.def
HANDOFF_FILL     = $(FLAT_FILL)
HANDOFF_FLAT     = $(FLAT_BUILD)
HANDOFF_CHIP_RELEASE ?= 2.2
BOARD_TIMING_ARGS = --chip-release $(HANDOFF_CHIP_RELEASE)
HANDOFF_ARGS     = $(BOARD_TIMING_ARGS)

HANDOFF_LANE_RUN ?= $(or $(BUILD),build)/signoff/wic_lane
HANDOFF_CORNERS  = slow typ fast
HANDOFF_MODES    = $(patsubst constraints/wic_chip_%.sdc,%,$(wildcard constraints/wic_chip_*.sdc))
HANDOFF_RELEASE ?=
HANDOFF_LANE_ODB = $(LANE_RESULTS)/6_final.odb
BOARD_TIMING = doc/board_timing.rst

handoff_log = $(HANDOFF_WORK)/$(1).log
handoff_run = > $(call handoff_log,$(1)) 2>&1 || { tail -20 $(call handoff_log,$(1)); exit 1; }
handoff_relative = $(patsubst $(ROOT)/%,%,$(abspath $(1)))

# The typical corner takes the kit's nominal capacitance
HANDOFF_RC = $(FLAT_RC) typ 1.00

# Views written here from the routed databases: netlists and SPEF by the flat timing's own
# extraction, so that the hand-off times as the flat timing does, and the die's LEF
HANDOFF_CHIP_SOURCE = $(call handoff_relative,$(HANDOFF_CHIP_ODB))
HANDOFF_LANE_SOURCE = $(call handoff_relative,$(HANDOFF_LANE_ODB))
HANDOFF_MADE = \
  chip/wic_chip.v=scripts/flat_timing.tcl,$(HANDOFF_CHIP_SOURCE) \
  $(foreach corner,$(HANDOFF_CORNERS),chip/wic_chip_$(corner).spef=scripts/flat_timing.tcl,$(HANDOFF_CHIP_SOURCE)) \
  chip/wic_chip_die.lef=scripts/die_lef.tcl,$(HANDOFF_CHIP_SOURCE) \
  lane/wic_lane.v=scripts/flat_timing.tcl,$(HANDOFF_LANE_SOURCE) \
  $(foreach corner,$(HANDOFF_CORNERS),lane/wic_lane_$(corner).spef=scripts/flat_timing.tcl,$(HANDOFF_LANE_SOURCE))

# Files taken as they stand; the sign-off reports record most of them
HANDOFF_COLLECT = \
  chip/wic_chip.gds=$(call handoff_relative,$(HANDOFF_CHIP_GDS)) \
  $(foreach mode,$(HANDOFF_MODES),chip/wic_chip_$(mode).sdc=constraints/wic_chip_$(mode).sdc) \
  chip/wic_chip_pads.tsv=$(CHIP_PADS) \
  lane/wic_lane.gds=$(LANE_GDS) \
  lane/wic_lane.lef=$(LANE_LEF) \
  lane/wic_lane_slow.lib=$(LANE_LIB_SLOW) \
  lane/wic_lane_typ.lib=$(LANE_LIB_TYP) \
  lane/wic_lane_fast.lib=$(LANE_LIB_FAST) \
  board/board_timing.rst=$(BOARD_TIMING)

# Each routed database is written out again by the flow's own scripts. The DEF and the lane's
# abstract must equal, byte for byte, the files that the sign-off read, which ties the views
# written here to the signed-off layouts.
HANDOFF_REMADE = \
  $(HANDOFF_WORK)/wic_chip_6_final.def=$(HANDOFF_CHIP_DEF) \
  $(HANDOFF_WORK)/wic_lane_final.def=$(LANE_FINAL_DEF) \
  $(HANDOFF_WORK)/wic_lane.lef=$(LANE_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/wic_lane_$(corner).lib=$(LANE_BUILD)/abstract/wic_lane_$(corner).lib)

# The chip's SPEF carries the top's fill, as the flat timing extracts it
handoff: $(HANDOFF_FILL)
	@test -n "$(RUN)" || { echo "handoff: name the run, make handoff RUN=chip_NN" >&2; exit 1; }
	@for file in $(HANDOFF_CHIP_ODB) $(HANDOFF_LANE_ODB) $(HANDOFF_CHIP_RUN)/report.json $(HANDOFF_LANE_RUN)/report.json; do \
	  test -f $$file || { echo "handoff: no $$file" >&2; exit 1; }; done
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF)/chip $(HANDOFF)/lane $(HANDOFF)/board $(HANDOFF_WORK)

	@echo "handoff: writing the routed databases out again"
	@CHIP_ODB=$(HANDOFF_CHIP_ODB) CHIP_DEF=$(HANDOFF_WORK)/wic_chip_6_final.def \
	  $(TOOL_PNR_RUN) flow/wic_chip/write_def.tcl $(call handoff_run,chip_def)
	@LANE_ODB=$(HANDOFF_LANE_ODB) LANE_DEF=$(HANDOFF_WORK)/wic_lane_final.def \
	  LANE_NETLIST=$(HANDOFF_WORK)/wic_lane_final_equiv.v \
	  $(TOOL_PNR_RUN) flow/wic_lane/write_placed.tcl $(call handoff_run,lane_def)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(LANE_SESSION) LANE_ODB=$(HANDOFF_LANE_ODB) LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
	    LANE_CORNER=$$corner LANE_SDC=$(LANE_SDC) LANE_ABSTRACT=$(HANDOFF_WORK) \
	    $(TOOL_PNR_RUN) flow/wic_lane/abstract.tcl $(call handoff_run,lane_abstract_$$corner); \
	done

	@echo "handoff: netlists, SPEF and the die's LEF"
	@FLAT_STEP=extract FLAT_ODB=$(HANDOFF_LANE_ODB) FLAT_RULES=$(FLAT_RULES) FLAT_RC='$(HANDOFF_RC)' \
	  FLAT_NETLIST=$(HANDOFF)/lane/wic_lane.v FLAT_SPEF=$(HANDOFF_WORK)/wic_lane \
	  FLAT_OUTLINE=$(HANDOFF_WORK)/wic_lane.outline \
	  $(TOOL_PNR_RUN) scripts/flat_timing.tcl $(call handoff_run,lane_extract)
	@FLAT_STEP=extract FLAT_ODB=$(HANDOFF_CHIP_ODB) FLAT_RULES=$(FLAT_RULES) FLAT_RC='$(HANDOFF_RC)' \
	  FLAT_NETLIST=$(HANDOFF)/chip/wic_chip.v FLAT_SPEF=$(HANDOFF_WORK)/wic_chip \
	  FLAT_OUTLINE=$(HANDOFF_WORK)/wic_chip.outline \
	  FLAT_BLOCK_OUTLINES='wic_lane $(HANDOFF_WORK)/wic_lane.outline' \
	  FLAT_FILL=$(HANDOFF_FILL) FLAT_FILL_REACH=$(FLAT_FILL_REACH) FLAT_BLOCK_FILL=$(HANDOFF_WORK)/wic_lane_fill \
	  $(TOOL_PNR_RUN) scripts/flat_timing.tcl $(call handoff_run,chip_extract)
	@for level in wic_lane wic_chip; do for corner in $(HANDOFF_CORNERS); do \
	  mv $(HANDOFF_WORK)/$${level}_$$corner.spef $(HANDOFF)/$${level#wic_}/; done; done
	@DIE_ODB=$(HANDOFF_CHIP_ODB) DIE_LEF=$(HANDOFF)/chip/wic_chip_die.lef \
	  DIE_SOURCE=$(HANDOFF_CHIP_SOURCE) DIE_RUN=$(RUN) \
	  $(TOOL_PNR_RUN) scripts/die_lef.tcl $(call handoff_run,die_lef)
	@grep -h "^die:" $(call handoff_log,die_lef)

	@$(PYTHON) scripts/handoff.py --out $(HANDOFF) --run $(RUN) \
	  --report wic_chip=$(HANDOFF_CHIP_RUN)/report.json --report wic_lane=$(HANDOFF_LANE_RUN)/report.json \
	  $(addprefix --collect ,$(HANDOFF_COLLECT)) $(addprefix --remade ,$(HANDOFF_REMADE)) \
	  $(addprefix --made ,$(HANDOFF_MADE)) \
	  --pads chip/wic_chip_pads.tsv --die-lef chip/wic_chip_die.lef --board board/board_timing.rst \
	  --modes $(HANDOFF_MODES) $(if $(HANDOFF_RELEASE),--release)$(if $(HANDOFF_ARGS), $(HANDOFF_ARGS))

# Board timing sheet: its tables from the flat timing runs, written between the sheet's markers
board-timing:
	@test -n "$(RUN)" || { echo "board-timing: name the run, make board-timing RUN=chip_NN" >&2; exit 1; }
	$(PYTHON) scripts/board_timing.py --flat $(HANDOFF_FLAT) --run $(RUN) --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) --pads $(CHIP_PADS) --signoff $(HANDOFF_CHIP_RUN)/report.json \
	  --sheet $(BOARD_TIMING)$(if $(BOARD_TIMING_ARGS), $(BOARD_TIMING_ARGS))

.DEFAULT_GOAL := $(handoff_default_goal)
