# Release 1.2's synchronous link reset: release 1.1's patched sources with the patches of
# eco/link_reset/ on top, and their synthesis

.PHONY: lr-source lr-synth

LR_BUILD   = $(BUILD)/eco/link_reset
LR_SOURCE  = $(LR_BUILD)/src
LR_STAMPS  = $(LR_BUILD)/stamps
LR_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/link_reset/*.patch))

# Built as release 1.1's copy is, with both releases' patches in turn
$(LR_STAMPS)/source.stamp: $(ECO_COPIED) $(LR_PATCHES)
$(LR_STAMPS)/source.stamp: private STAMP_SETTINGS = $(LR_SOURCE) $(LR_PATCHES)

$(LR_SOURCE)/design.json: $(LR_STAMPS)/source.stamp
	rm -rf $(LR_SOURCE).new && mkdir -p $(LR_SOURCE).new
	cp --parents $(ECO_COPIED) $(LR_SOURCE).new/
	for patch in $(LR_PATCHES); do \
	  echo "$$patch"; \
	  patch -p1 -f --fuzz=0 --no-backup-if-mismatch -d $(LR_SOURCE).new -i $(abspath .)/$$patch \
	    || { echo "$$patch does not apply" >&2; exit 1; }; \
	done
	$(PYTHON) -c 'import json, sys; \
	  prefix, path = sys.argv[1] + "/", sys.argv[2]; \
	  design = json.load(open(path)); bench = design["bench"]; \
	  moved = lambda files: [prefix + file for file in files]; \
	  design["files"], design["inc"] = moved(design["files"]), moved(design["inc"]); \
	  bench["files"], bench["inc"], bench["data"] = moved(bench["files"]), moved(bench["inc"]), moved(bench["data"]); \
	  design["model"] = prefix + design["model"]; \
	  open(path, "w").write(json.dumps(design, indent=2) + "\n")' $(LR_SOURCE) $(LR_SOURCE).new/design.json
	$(PYTHON) $(LR_SOURCE).new/model/gen_cases.py --out $(LR_SOURCE).new/tests/cases
	rm -rf $(LR_SOURCE) && mv $(LR_SOURCE).new $(LR_SOURCE)

lr-source: $(LR_SOURCE)/design.json

# Synthesis of the patched chip top, as release 1.1's
LR_SYNTH   = $(LR_BUILD)/synth
LR_NETLIST = $(LR_SYNTH)/wic_chip.v
LR_RTL     = $(filter-out $(LR_SOURCE)/rtl/lane/%,$(wildcard $(call design_files,$(LR_SOURCE)/design.json)))
LR_SYNTH_SETTINGS = SYN_TOP=wic_chip SYN_SOURCES='$(LR_RTL)' SYN_SDC=$(CHIP_SDC) \
  SYN_SDC_DIR=$(FLOW_SIGNOFF_DIR) SYN_LIBS='$(CHIP_LIBS_SLOW)' \
  SYN_LEFS='$(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef' \
  SYN_DONT_USE='$(FLOW_DONT_USE)' SYN_OUT=$(LR_SYNTH)

$(LR_STAMPS)/synth.stamp: $(LR_SOURCE)/design.json $(LR_STAMPS)/source.stamp $(CHIP_SDC) tools/synth.tcl \
                          $(CHIP_LANE_LIB_SLOW)
$(LR_STAMPS)/synth.stamp: private STAMP_SETTINGS = $(LR_SYNTH_SETTINGS)

$(LR_NETLIST): $(LR_STAMPS)/synth.stamp
	rm -rf $(LR_SYNTH) && mkdir -p $(LR_SYNTH)
	$(LR_SYNTH_SETTINGS) SYN_THREADS=$(TOOL_THREADS) $(TOOL_SYNTH_RUN) > $(LR_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(LR_SYNTH)/synth.log; exit 1; }

lr-synth: $(LR_NETLIST)
