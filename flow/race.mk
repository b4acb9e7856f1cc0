# Link reset race (design review, R7): the routed chip, annotated at both corners, with the link
# reset swept across the edge where the formatter takes a tile's last nibble

race_default_goal := $(.DEFAULT_GOAL)

include tools/race.mk

.PHONY: race-sdf race-sweep

PYTHON ?= python3
RACE_RELEASE ?= 2.0
RACE_BUILD    = $(or $(BUILD),build)/race
RACE_DIR      = $(RACE_BUILD)/$(RACE_RELEASE)
RACE_CORNERS ?= slow fast

# Routed layouts of both levels
RACE_CHIP_ODB ?= $(CHIP_RESULTS)/6_final.odb
RACE_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb

# Netlists and delays
# The extraction and SDF steps are the scan capture check's, but the delays are computed in the
# functional mode: the capture constraints hold test_mode at 1, which puts sys_clk on the link
# and pixel branches of the clock muxes. The layouts are taken as they stand and never built
# here, so they are no prerequisites, and the delays are redone when the content of a database,
# the constraints or the scripts that write them differs from that of the last SDF. The kit's
# flop model checks a flop's scan input whether or not scan is enabled, and a violated check
# makes the flop unknown. In the functional mode scan_en is low and no flop samples its scan
# input, so those checks are dropped from the delays: where a chain passes from one domain to
# another, the scan input of the next flop changes on the other domain's clock.
RACE_SDF_DIR = $(RACE_DIR)/sdf
RACE_SDC     = constraints/wic_chip_func.sdc

race-sdf: CHECK_CAPTURE = $(RACE_SDF_DIR)
race-sdf:
	@for file in $(RACE_CHIP_ODB) $(RACE_LANE_ODB); do \
	  test -f $$file || { echo "race: no routed layout $$file" >&2; exit 1; }; done
	@test -n "$(FLAT_LANES)" || { echo "race: no NUM_LANES in rtl/wic_pkg.sv" >&2; exit 1; }
	@inputs=$$(sha256sum $(RACE_CHIP_ODB) $(RACE_LANE_ODB) $(RACE_SDC) scripts/flat_timing.tcl scripts/write_sdf.tcl flow/race.mk \
	    | cut -c1-64 | sha256sum | cut -c1-64); \
	if [ -f $(RACE_SDF_DIR)/done ] && [ "$$(cat $(RACE_SDF_DIR)/done)" = "$$inputs" ]; then \
	  echo "race: delays of $(RACE_CHIP_ODB) are up to date"; exit 0; fi; \
	rm -rf $(RACE_SDF_DIR) && mkdir -p $(RACE_SDF_DIR); \
	echo "race: parasitics of $(RACE_LANE_ODB) and $(RACE_CHIP_ODB)"; \
	$(call capture_extract,$(RACE_LANE_ODB),wic_lane,); \
	$(call capture_extract,$(RACE_CHIP_ODB),wic_chip,wic_lane $(RACE_SDF_DIR)/wic_lane.outline); \
	for corner in $(RACE_CORNERS); do \
	  libs="$(FLAT_LIBS_slow)"; test $$corner = slow || libs="$(FLAT_LIBS_fast)"; \
	  $(call CHECK_WRITE_SDF,SDF_LIBS="$$libs" SDF_NETLISTS="$(RACE_SDF_DIR)/wic_lane.v $(RACE_SDF_DIR)/wic_chip.v" \
	    SDF_TOP=wic_chip SDF_SPEF=$(RACE_SDF_DIR)/wic_chip_$$corner.spef SDF_BLOCK=wic_lane \
	    SDF_BLOCK_COUNT=$(FLAT_LANES) SDF_BLOCK_SPEF=$(RACE_SDF_DIR)/wic_lane_$$corner.spef \
	    SDF_SDC=$(RACE_SDC) SDF_OUT=$(RACE_SDF_DIR)/wic_chip_$$corner.sdf) > $(RACE_SDF_DIR)/sdf_$$corner.log 2>&1 \
	    || { grep -h "^sdf:" $(RACE_SDF_DIR)/sdf_$$corner.log || tail -20 $(RACE_SDF_DIR)/sdf_$$corner.log; exit 1; }; \
	  grep -h "^sdf:" $(RACE_SDF_DIR)/sdf_$$corner.log; \
	  sed -i -E '/\((SETUP|HOLD|SETUPHOLD) \((pos|neg)edge SCD\)/d' $(RACE_SDF_DIR)/wic_chip_$$corner.sdf; \
	  echo "race: scan input checks dropped from the $$corner corner's delays"; \
	done; \
	echo "$$inputs" > $(RACE_SDF_DIR)/done

# Sweep
# scripts/race_sweep.py locates the failing arrivals in coarse steps, sweeps one lnk_clk period
# around them in fine steps, runs again every step that violated a synchroniser's first stage
# with that stage resolved the other way, and bisects the window's edges. It fails where any
# arrival fails, where a run cannot be judged, or where a run does not end, so it must find no
# failing arrival at either corner.
RACE_JOBS  ?= 5
RACE_NAME  ?= race_$(RACE_RELEASE)_$(shell date -u +%Y%m%d_%H%M)
RACE_ARGS  ?=
RACE_FILES  = $(CHECK_KIT_MODELS) $(CHECK_PAD_MODELS) $(RACE_SDF_DIR)/wic_chip.v $(RACE_SDF_DIR)/wic_lane.v \
              tb/wic_tb_pkg.sv tb/wic_camera.sv tb/wic_spi_host.sv tb/race/race_formatter.sv tb/race/race_chip_tb.sv

race-sweep: race-sdf checks-models
	@rm -rf $(addprefix $(RACE_DIR)/,$(RACE_CORNERS)) $(RACE_DIR)/summary.txt $(RACE_DIR)/table.rst
	$(PYTHON) scripts/race_sweep.py --release $(RACE_RELEASE) --name $(RACE_NAME) --dir $(RACE_DIR) \
	  --sdf-dir $(RACE_SDF_DIR) --netlist $(RACE_SDF_DIR)/wic_chip.v --sim '$(RACE_SIM)' \
	  --counts '$(call CHECK_SIM_ANNOTATION_COUNTS,)' --files $(RACE_FILES) --jobs $(RACE_JOBS) \
	  --corners $(RACE_CORNERS) $(RACE_ARGS) 2>&1 | tee $(RACE_DIR)/sweep.log

.DEFAULT_GOAL := $(race_default_goal)
