# Release 1.1's tile check: release 1.0's sources with the patches of eco/tile_crc/, and their synthesis

.PHONY: eco-source eco-synth

ECO_BUILD   = $(BUILD)/eco/tile_crc
ECO_SOURCE  = $(ECO_BUILD)/src
ECO_STAMPS  = $(ECO_BUILD)/stamps
ECO_PATCHES = $(sort $(wildcard eco/tile_crc/*.patch))
ECO_COPIED  = design.json $(sort $(shell find rtl tb model tests -type f ! -name '*.pyc' ! -path '*/__pycache__/*'))

# The copy is built beside its place and moved there whole, so that a failed patch leaves no
# design file behind that looks up to date. Patches apply in name order, and a reject or a
# hunk that needs fuzz fails the copy. The copy's cases are then written by the copy's model,
# since release 1.1's bench reads the cases beside it and some of them exist only there.
$(ECO_STAMPS)/source.stamp: $(ECO_COPIED) $(ECO_PATCHES)
$(ECO_STAMPS)/source.stamp: private STAMP_SETTINGS = $(ECO_SOURCE) $(ECO_PATCHES)

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source.stamp
	rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new
	cp --parents $(ECO_COPIED) $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
	  echo "$$patch"; \
	  patch -p1 -f --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE).new -i $(abspath .)/$$patch \
	    || { echo "$$patch does not apply" >&2; exit 1; }; \
	done
	$(PYTHON) -c 'import json, sys; \
	  prefix, path = sys.argv[1] + "/", sys.argv[2]; \
	  design = json.load(open(path)); bench = design["bench"]; \
	  moved = lambda files: [prefix + file for file in files]; \
	  design["files"], design["inc"] = moved(design["files"]), moved(design["inc"]); \
	  bench["files"], bench["inc"], bench["data"] = moved(bench["files"]), moved(bench["inc"]), moved(bench["data"]); \
	  design["model"] = prefix + design["model"]; \
	  open(path, "w").write(json.dumps(design, indent=2) + "\n")' $(ECO_SOURCE) $(ECO_SOURCE).new/design.json
	$(PYTHON) $(ECO_SOURCE).new/model/gen_cases.py --out $(ECO_SOURCE).new/tests/cases
	rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/design.json

# Synthesis of the patched chip top, as the chip's own. The patched sources are known only once
# the copy exists, so the stamp takes the copy's stamp for their content.
ECO_SYNTH   = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH)/wic_chip.v
ECO_RTL     = $(filter-out $(ECO_SOURCE)/rtl/lane/%,$(wildcard $(call design_files,$(ECO_SOURCE)/design.json)))
ECO_SYNTH_SETTINGS = SYN_TOP=wic_chip SYN_SOURCES='$(ECO_RTL)' SYN_SDC=$(CHIP_SDC) \
  SYN_SDC_DIR=$(FLOW_SIGNOFF_DIR) SYN_LIBS='$(CHIP_LIBS_SLOW)' \
  SYN_LEFS='$(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef' \
  SYN_DONT_USE='$(FLOW_DONT_USE)' SYN_OUT=$(ECO_SYNTH)

$(ECO_STAMPS)/synth.stamp: $(ECO_SOURCE)/design.json $(ECO_STAMPS)/source.stamp $(CHIP_SDC) tools/synth.tcl \
                           $(CHIP_LANE_LIB_SLOW)
$(ECO_STAMPS)/synth.stamp: private STAMP_SETTINGS = $(ECO_SYNTH_SETTINGS)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.stamp
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	$(ECO_SYNTH_SETTINGS) SYN_THREADS=$(TOOL_THREADS) $(TOOL_SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

eco-synth: $(ECO_NETLIST)
