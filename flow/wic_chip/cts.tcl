# After the clock tree: repair in functional mode, then hold repair in scan capture mode

# Functional mode
# Read as a mode of its own, the constraints replace those of the placement,
# and with them the strip SRAMs' planned latencies, which the tree now holds.
set ::clock_tree_built 1
read_sdc -mode func $::env(CHIP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Scan capture mode
# With test_mode high the pixel, link and SPI domains run on sys_clk through
# their own muxes and branches, so the crossings between the domains are hold
# checks of one clock, which functional mode never sees. Hold is repaired with
# the scenes of both modes loaded, so that it spends no functional setup.
read_sdc -mode capture $::env(CHIP_CAPTURE_SDC)
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# The later stages time functional mode
set_mode func
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
