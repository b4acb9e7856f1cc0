# Simulator and timer command lines of the power measurements (flow/power.mk)

POWER_SIM_SECONDS ?= 1800

# The dump's reader takes a thread of its own beside the simulator
POWER_SIM_THREADS ?= $(shell echo $$(( $(TOOL_THREADS) > 1 ? $(TOOL_THREADS) - 1 : 1 )))

# $(call POWER_SIM_DUMP,DUMP,TOP,FILES PLUSARGS): an RTL run with the kit's models that dumps
# every variable, arrays included, to DUMP. DUMP is a named pipe that the reader empties as
# the run goes, since the chip's workload writes about 0.5 GB.
POWER_SIM_DUMP = timeout $(POWER_SIM_SECONDS) $(SIM) sim -DFUNCTIONAL --threads $(POWER_SIM_THREADS) \
                 --seed $(SIM_SEED) +vcd_arrays -vcd $(1) --top $(2) $(3)

# $(call POWER_SIM_ACTIVITY,SAIF,TOP,FILES PLUSARGS): gate netlists in zero delay from the kit's
# cell models, the toggle count and time at each value of every net below TOP.dut as SAIF
POWER_SIM_ACTIVITY = timeout $(POWER_SIM_SECONDS) $(SIM) sim -nospecify --threads $(TOOL_THREADS) \
                     --seed $(SIM_SEED) --activity $(1) --activity-scope $(2).dut --top $(2) $(3)

# Power of the chip with its lanes in the router's own timer, as the flat timing
TOOL_POWER_RUN ?= $(TOOL_PNR_RUN)
