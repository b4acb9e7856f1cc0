# Simulator command line of the link reset race sweep (flow/race.mk)

RACE_SIM_SECONDS ?= 3600

# The race bench on a routed netlist annotated below race_chip_tb.dut, one thread a run. The
# sweep script fills in {mtm} (max at the slow corner, min at the fast one), the SDF, the
# violation report and the folder of the generated include, then appends files and plusargs.
# A violated timing check sets the flop to X, as in the scan capture check.
RACE_SIM = timeout $(RACE_SIM_SECONDS) $(SIM) sim --threads 1 --seed $(SIM_SEED) --top race_chip_tb \
           -sdf {mtm}:race_chip_tb.dut={sdf} -tchk_xgen -tchk_report {violations} +incdir+{include}
