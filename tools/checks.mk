# Simulator and layout command lines of the scan shift and reset checks (flow/checks.mk)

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
