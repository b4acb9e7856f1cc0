# After the clock tree: the constraints again with the clocks propagated, then repair

# Functional mode
# Read as a mode of its own, the constraints replace those of the placement,
# and with them the strip SRAMs' planned latencies, which the tree now holds.
set ::clock_tree_built 1
read_sdc -mode func $::env(CHIP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
