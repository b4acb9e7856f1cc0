# Release 2.0's routed layouts at the 100 MHz grade: the strip read window and the failing classes
#
# Reads the flat timing's netlists and parasitics (make flat-timing, fill included) and the
# committed functional constraints, whose clocks and period-derived bounds the script sets
# again at WINDOW_PERIOD. Builds nothing: every input must already stand in $(FLAT_BUILD).
# The chip is timed first, since the lane's strip data budget comes from its figures.

.PHONY: strip-window

WINDOW_BUILD    = $(or $(BUILD),build)/window
WINDOW_PERIOD  ?= 10.0
WINDOW_SETUP_UNCERTAINTY ?= 0.300
WINDOW_PIXEL_PERIOD ?= 40.0
WINDOW_PIXEL_SETUP_UNCERTAINTY ?= 1.200
WINDOW_LEAD_STEP ?= 0.5
WINDOW_SETUP_MARGIN ?= 0.5
WINDOW_HOLD_MARGIN ?= 0.1
WINDOW_SECONDS ?= 900
WINDOW_CHIP_SPEF ?= $(FLAT_BUILD)/wic_chip_%s.spef
WINDOW_LANE_SPEF ?= $(FLAT_BUILD)/wic_lane_%s.spef
WINDOW_SRAM_CLOCK ?= u_core.u_strip_buf.u_strip_p*.u_macro/A_CLK
WINDOW_SRAM_CLASSES ?= address_data {A_ADDR[*] A_DIN[*] A_BM[*]} A_MEN A_MEN A_WEN A_WEN A_REN A_REN

window_common = WINDOW_PERIOD=$(WINDOW_PERIOD) WINDOW_SETUP_UNCERTAINTY=$(WINDOW_SETUP_UNCERTAINTY) \
  WINDOW_CLOCK=$(1) WINDOW_LEVEL=$(2) WINDOW_CORNER=$$corner \
  WINDOW_SETUP_MARGIN=$(WINDOW_SETUP_MARGIN) WINDOW_HOLD_MARGIN=$(WINDOW_HOLD_MARGIN) \
  WINDOW_RESULT=$(WINDOW_BUILD)/$(2)_$$corner.tsv WINDOW_REPORT=$(WINDOW_BUILD)/$(2)_$$corner.rpt

window_session = timeout $(WINDOW_SECONDS) $(TOOL_FLAT_RUN) scripts/strip_window.tcl > $(WINDOW_BUILD)/$(1)_$$corner.log 2>&1 \
  || { grep -h "^window: FAIL" $(WINDOW_BUILD)/$(1)_$$corner.log || tail -20 $(WINDOW_BUILD)/$(1)_$$corner.log; exit 1; }; \
  grep -h "^window: .* done" $(WINDOW_BUILD)/$(1)_$$corner.log

strip-window:
	@test -n "$(FLAT_LANES)" || { echo "strip-window: no NUM_LANES in rtl/wic_pkg.sv" >&2; exit 1; }
	@rm -rf $(WINDOW_BUILD) && mkdir -p $(WINDOW_BUILD)
	@start=$$(date +%s); \
	for corner in $(FLAT_CORNERS); do \
	  libs="$(FLAT_LIBS_slow)"; test $$corner = slow || libs="$(FLAT_LIBS_fast)"; \
	  $(call window_common,sys_clk,chip) WINDOW_LIBS="$$libs" \
	    WINDOW_NETLISTS="$(FLAT_BUILD)/wic_lane.v $(FLAT_BUILD)/wic_chip.v" WINDOW_TOP=wic_chip \
	    WINDOW_SPEF=$$(printf '$(WINDOW_CHIP_SPEF)' $$corner) WINDOW_BLOCK=wic_lane WINDOW_BLOCK_COUNT=$(FLAT_LANES) \
	    WINDOW_BLOCK_MAP=$(FLAT_BUILD)/wic_lane_fill.map WINDOW_BLOCK_SPEF=$(FLAT_BUILD)/wic_lane_%d_$$corner.spef \
	    WINDOW_SDC=constraints/wic_chip_func.sdc WINDOW_PIXEL_PERIOD=$(WINDOW_PIXEL_PERIOD) \
	    WINDOW_PIXEL_SETUP_UNCERTAINTY=$(WINDOW_PIXEL_SETUP_UNCERTAINTY) \
	    WINDOW_SRAM_CLOCK='$(WINDOW_SRAM_CLOCK)' WINDOW_SRAM_CLASSES='$(WINDOW_SRAM_CLASSES)' \
	    WINDOW_STRIP_PINS='sd_data[*]' WINDOW_STROBE_PIN=sd_pull WINDOW_LEAD_STEP=$(WINDOW_LEAD_STEP) \
	    $(call window_session,chip); \
	done; \
	strip_delay=$$($(PYTHON) scripts/strip_window.py budget $(WINDOW_BUILD)/chip_slow.tsv); \
	echo "strip-window: the lane's strip data input delay is $$strip_delay ns"; \
	for corner in $(FLAT_CORNERS); do \
	  libs="$(FLAT_LIBS_slow)"; test $$corner = slow || libs="$(FLAT_LIBS_fast)"; \
	  $(call window_common,clk,lane) WINDOW_LIBS="$$libs" WINDOW_NETLISTS=$(FLAT_BUILD)/wic_lane.v \
	    WINDOW_TOP=wic_lane WINDOW_SPEF=$$(printf '$(WINDOW_LANE_SPEF)' $$corner) \
	    WINDOW_SDC=constraints/wic_lane_func.sdc WINDOW_STRIP_DELAY=$$strip_delay \
	    $(call window_session,lane); \
	done; \
	echo "strip-window: sessions took $$(( $$(date +%s) - start )) s"
	$(PYTHON) scripts/strip_window.py tables $(WINDOW_BUILD) > $(WINDOW_BUILD)/summary.rst
	@cat $(WINDOW_BUILD)/summary.rst
