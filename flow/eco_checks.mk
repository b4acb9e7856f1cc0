# Release 1.1's chip through the project checks of make signoff
#
# Each target calls release 1.0's rule with the ECO's layout, chain report, fill list and
# patched sources, and with folders of its own under build/eco/tile_crc, so that release
# 1.0's check outputs stay as they are. The lane is release 1.0's and is read from its own
# layout as before.

.PHONY: eco-checks eco-pads eco-utilisation eco-scan-shift eco-scan-capture eco-xcheck eco-flat-timing \
        eco-ir-em eco-signal-layers

ECO_CHECK_STEPS = eco-pads eco-utilisation eco-scan-shift eco-scan-capture eco-xcheck eco-flat-timing \
                  eco-ir-em eco-signal-layers
ECO_CHECK_RUN   = $(or $(BUILD),build)/signoff/wic_chip_tile_crc

# The final database is named, not the newest: a repeated ECO stage that writes the same
# routed database leaves the final stage as it was, and older than the routed one.
ECO_CHECK_LAYOUT = CHECK_BUILD=$(ECO_BUILD)/checks CHECK_CHIP_RESULTS=$(ECO_RESULTS) \
                   CHECK_CHIP_ODB=$(ECO_RESULTS)/6_final.odb

# Every check, each run even where an earlier one failed
eco-checks:
	@failed=; for step in $(ECO_CHECK_STEPS); do \
	  echo "eco-checks: $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed" >&2; exit 1; fi

# Pad ring and utilisation on the ECO's final DEF. The utilisation of release 1.0 is taken at
# placement, before the clock tree and repair, so the two figures differ by those cells too.
eco-pads:
	$(MAKE) --no-print-directory chip-pads CHIP_PADS_DEF=$(ECO_DEF)

eco-utilisation:
	$(MAKE) --no-print-directory chip-utilisation CHIP_UTILISATION_DEF=$(ECO_DEF)

# Scan chains traced in the ECO's routed netlist against its stitching report
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(ECO_CHECK_LAYOUT)

eco-scan-capture:
	$(MAKE) --no-print-directory scan-capture $(ECO_CHECK_LAYOUT)

# Four-state reset check on the patched RTL and on the ECO's netlist
eco-xcheck: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory xcheck $(ECO_CHECK_LAYOUT) \
	  CHECK_CHIP_RTL='$(wildcard $(call design_files,$(ECO_SOURCE)/design.json))'

# Flat timing with the ECO's own fill and the port budgets of its sign-off configuration
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(ECO_BUILD)/flat FLAT_CHIP_ODB=$(ECO_RESULTS)/6_final.odb \
	  FLAT_FILL=$(ECO_FILL_LIST) FLAT_LIMITS='signoff/wic_chip.limits.toml $(ECO_SIGNOFF)'

# Reads the whole sign-off run of release 1.1's chip (make eco-signoff) beside the lane's
eco-ir-em:
	$(MAKE) --no-print-directory ir-em IR_CHIP_RUN=$(ECO_CHECK_RUN) IR_BUILD=$(ECO_BUILD)/ir

eco-signal-layers:
	$(MAKE) --no-print-directory signal-layers SIGNAL_LAYERS_DEF=$(ECO_DEF)
