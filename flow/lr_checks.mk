# Release 1.2's chip through the project checks of make signoff
#
# As for release 1.1: each target calls release 1.0's rule with release 1.2's layout, chain
# report, fill list and patched sources, in folders of its own under build/eco/link_reset.
# The metal-only ECO keeps release 1.1's scan chains, so their report is release 1.1's.

.PHONY: lr-checks lr-pads lr-utilisation lr-scan-shift lr-scan-capture lr-xcheck lr-flat-timing \
        lr-ir-em lr-signal-layers lr-base-layers

LR_CHECK_STEPS = lr-pads lr-utilisation lr-scan-shift lr-scan-capture lr-xcheck lr-flat-timing \
                 lr-ir-em lr-signal-layers lr-base-layers
LR_CHECK_RUN   = $(or $(BUILD),build)/signoff/wic_chip_link_reset

LR_CHECK_LAYOUT = CHECK_BUILD=$(LR_BUILD)/checks CHECK_CHIP_RESULTS=$(LR_RESULTS) \
                  CHECK_CHIP_ODB=$(LR_RESULTS)/6_final.odb

lr-checks:
	@failed=; for step in $(LR_CHECK_STEPS); do \
	  echo "lr-checks: $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "lr-checks: failed:$$failed" >&2; exit 1; fi

lr-pads:
	$(MAKE) --no-print-directory chip-pads CHIP_PADS_DEF=$(LR_DEF)

lr-utilisation:
	$(MAKE) --no-print-directory chip-utilisation CHIP_UTILISATION_DEF=$(LR_DEF)

lr-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(LR_CHECK_LAYOUT)

lr-scan-capture:
	$(MAKE) --no-print-directory scan-capture $(LR_CHECK_LAYOUT)

lr-xcheck: $(LR_SOURCE)/design.json
	$(MAKE) --no-print-directory xcheck $(LR_CHECK_LAYOUT) \
	  CHECK_CHIP_RTL='$(wildcard $(call design_files,$(LR_SOURCE)/design.json))'

lr-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(LR_BUILD)/flat FLAT_CHIP_ODB=$(LR_RESULTS)/6_final.odb \
	  FLAT_FILL=$(LR_FILL_LIST) FLAT_LIMITS='signoff/wic_chip.limits.toml $(LR_SIGNOFF)'

# Reads the whole sign-off run of release 1.2's chip (make lr-signoff) beside the lane's
lr-ir-em:
	$(MAKE) --no-print-directory ir-em IR_CHIP_RUN=$(LR_CHECK_RUN) IR_BUILD=$(LR_BUILD)/ir

lr-signal-layers:
	$(MAKE) --no-print-directory signal-layers SIGNAL_LAYERS_DEF=$(LR_DEF)

# Base layers of the final GDS against release 1.1's: the front-end fill, the seal ring and every
# cell that draws below Metal1, beside the sign-off's comparison of the DEF
lr-base-layers: $(LR_GDS) $(ECO_GDS)
	$(TOOL_GDS_SCRIPT) $(LR_DIR)/base_layers.py -rd start=$(ECO_GDS) -rd final=$(LR_GDS) \
	  -rd report=$(LR_LAYOUT)/base_layers.txt > $(call lr_log,base_layers) 2>&1 \
	  || { tail -25 $(call lr_log,base_layers); exit 1; }
	@cat $(LR_LAYOUT)/base_layers.txt
