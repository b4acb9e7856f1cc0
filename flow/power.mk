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
