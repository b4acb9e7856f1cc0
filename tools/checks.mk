# Simulator and layout command lines of the scan shift, scan capture and reset checks (flow/checks.mk)

SIM ?= poppy
SIM_SEED ?= 1
CHECK_SIM_SECONDS ?= 1200

# $(call CHECK_SIM_NETLIST,TOP,FILES PLUSARGS): a gate netlist from all-X with the kit's cell
# models, their paths and timing checks off
CHECK_SIM_NETLIST = timeout $(CHECK_SIM_SECONDS) $(SIM) sim -nospecify --threads $(TOOL_THREADS) \
                    --seed $(SIM_SEED) --top $(1) $(2)

# $(call CHECK_SIM_RTL,TOP,FILES PLUSARGS): the RTL with the kit's models, as the testbenches run
CHECK_SIM_RTL = timeout $(CHECK_SIM_SECONDS) $(SIM) sim -DFUNCTIONAL --threads $(TOOL_THREADS) \
                --seed $(SIM_SEED) --top $(1) $(2)

# $(call CHECK_WRITE_NETLIST,ODB,NETLIST): a stage's database as a netlist, scan ports kept
CHECK_WRITE_NETLIST = NETLIST_ODB=$(1) NETLIST_OUT=$(2) $(TOOL_PNR_RUN) scripts/write_netlist.tcl

# $(call CHECK_SIM_ANNOTATED,TOP,SCOPE,SDF,CORNER,VIOLATIONS,FILES PLUSARGS): a gate netlist with
# the kit's cell models, annotated from SDF below TOP.SCOPE (the maximum delays at the slow
# corner, the minimum at the fast one; CORNER may be a shell variable). A violated timing check
# sets the flop to X and is listed in VIOLATIONS. One thread a run, so that both corners run
# side by side.
CHECK_SIM_ANNOTATED = timeout $(CHECK_SIM_SECONDS) $(SIM) sim --threads 1 --seed $(SIM_SEED) --top $(1) \
                      -sdf $$(test "$(strip $(4))" = fast && echo min || echo max):$(1).$(2)=$(3) \
                      -tchk_xgen -tchk_report $(5) $(6)

# $(call CHECK_SIM_ANNOTATION_COUNTS,LOG): cells annotated, missing, errors and violations of a run
CHECK_SIM_ANNOTATION_COUNTS = $(PYTHON) tools/sim_annotation.py $(1)

# $(call CHECK_WRITE_SDF,SETTINGS): a netlist's delays from its parasitics, scripts/write_sdf.tcl
CHECK_WRITE_SDF = $(1) $(TOOL_PNR_RUN) scripts/write_sdf.tcl
