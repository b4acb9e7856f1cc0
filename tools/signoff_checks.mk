# Tool of the checks across both levels (flow/signoff_checks.mk)

# Flat timing in the router's own timer: laypnr links and times the chip with its four lanes,
# read_spef -path included, in seconds a session. OpenROAD's sta takes the same script too,
# TOOL_FLAT_RUN='sta -no_splash -exit' with FLAT_STEP=time, but is several times slower, and
# the extraction step needs laypnr or openroad.
TOOL_FLAT_RUN ?= $(TOOL_PNR_RUN)
