# Tool commands of the flows. Every other make file names a tool only by these variables.

TOOL_THREADS ?= 4

# Synthesis: tools/synth.tcl takes its inputs from SYN_ variables in the environment
TOOL_SYNTH        ?= gatesyn
TOOL_SYNTH_RUN     = $(TOOL_SYNTH) tools/synth.tcl
TOOL_SYNTH_SUMMARY = grep -h -E 'FLOW-04[0-2]|PROOF-001'

# Place and route: one Tcl session, or the stock flow (OpenROAD-flow-scripts) on the same
# binary. The stock flow is called by its do- targets, which check no dates; the -o words
# keep it from running its own synthesis should a date-driven target be named.
# $(call TOOL_PNR_FLOW,RESULTS_DIR) TARGETS
TOOL_PNR      ?= /usr/local/bin/laypnr
TOOL_PNR_RUN   = $(TOOL_PNR) -exit -no_init -no_splash -threads $(TOOL_THREADS)
TOOL_PNR_FLOW  = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 OPENROAD_EXE=$(TOOL_PNR) NUM_CORES=$(TOOL_THREADS) \
                 -o $(abspath $(1))/1_2_yosys.v -o $(abspath $(1))/1_2_yosys.sdc
# The global router's lines on the tightest area and the wire length. Its round counts are
# left out: the last one printed comes from a round before the end, not from the final route.
TOOL_GRT_SUMMARY = grep -h -E 'GRT-9011|GRT-0018'

# The chip's clock tree is built to the latencies that its constraints plan on clock pins
# (the strip SRAMs'), and the skew that the tree builder would spend on data paths of its
# own accord is bounded
TOOL_CHIP_TREE_ARGS = -latency_as_skew -max_skew 0.4

# Equivalence of a netlist with the RTL. The checker refuses paths through links and inputs in
# its working folder, so it runs in the real folder with its inputs in in/: ref.v (the RTL as
# reference), netlist.v (the netlist without the ports that layout adds) and stages/ (from
# synthesis). The scan enable is held off. Where the reference's findings (OUT with .findings)
# name an x, an undriven net or a case pragma, an x of the RTL may stand for any value.
# $(call TOOL_EQUIV_REFERENCE,TOP,LIBS,REMOVED_PORTS,OUT,SOURCES)
# $(call TOOL_EQUIV_JOB,TOP,LIBS,CLOCK,HELD_INPUT,$(call TOOL_EQUIV_X,OUT)) > job.yaml
TOOL_EQUIV ?= eqcheck
TOOL_EQUIV_REFERENCE = $(TOOL_SYNTH) ref --top $(1) $(addprefix --lib ,$(2)) \
                       $(addprefix --remove-port ,$(3)) --findings $(4:.v=.findings) -o $(4) $(5)
TOOL_EQUIV_X = $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1:.v=.findings) \
                 && echo dont_care || echo free)
TOOL_EQUIV_JOB = printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(eval) ,$(TOOL_COMMA) ,$(strip $(foreach lib,$(2),'$(abspath $(lib))')))]" \
  "mode: replace" \
  "golden_x: $(5)" \
  "coarse_cells: true" \
  "clock: ['$(3)']" \
  "constants: {$(4): 0}" \
  "hints: ['in/stages']" \
  "threads: $(TOOL_THREADS)" \
  "budget_wall_s: 1200"
TOOL_EQUIV_RUN = $(TOOL_EQUIV) --config

# Simulation
TOOL_SIM ?= poppy

TOOL_COMMA := ,

# GDS scripts and pictures: KLayout in batch mode with the kit's technology and device library
TOOL_GDS_SCRIPT = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r
