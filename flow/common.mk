# Make logic shared by the levels' flows

flow_default_goal := $(.DEFAULT_GOAL)

FLOW_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SIGNOFF_DIR  = /opt/signoff

# Cells kept out of synthesis and repair, as the platform does: pads, the clock gates
# (instantiated through wic_clkgate only), the hold cell and the larger reset flop
FLOW_DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Content stamps
#
# A stage's outputs depend on its stamp, a file that holds a hash of the content of the
# stage's inputs and of its settings. The stamp is made after the inputs and rewritten only
# when that hash changes, so a stage is redone when what it reads changes, and a new date
# alone (a checkout, a touch, an earlier stage that wrote the same bytes) redoes nothing.
#
#   build/x/stamps/place.stamp: INPUT_FILES
#   build/x/stamps/place.stamp: private STAMP_SETTINGS = words that change the result
#   OUTPUT: build/x/stamps/place.stamp
#
# Settings are private, so a stamp reached as a prerequisite of another stamp does not hash
# that stamp's settings too. Missing inputs fail the stage.
%.stamp: FORCE
	@mkdir -p $(@D)
	@for file in $(sort $(filter-out FORCE,$^)); do \
	  [ -f "$$file" ] || { echo "$@: input $$file is missing" >&2; exit 1; }; done; \
	hash=$$( { sha256sum /dev/null $(sort $(filter-out FORCE,$^)); \
	          printf '%s\n' '$(subst ','"'"',$(STAMP_SETTINGS))'; } | sha256sum | cut -c1-64 ); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then \
	  echo "$$hash" > $@; echo "$(@F): inputs changed"; fi

.PRECIOUS: %.stamp

.PHONY: FORCE
FORCE:

# Sources of a level as its design file lists them, patterns expanded:
# $(call design_files,designs/NAME.json)
design_files = $(foreach file,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null),$(or $(wildcard $(file)),$(file)))

.DEFAULT_GOAL := $(flow_default_goal)
