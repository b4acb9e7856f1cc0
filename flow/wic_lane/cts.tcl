# After the clock tree: port budgets move to the registers' mean clock arrival, so the
# constraints are read again with the tree built, then timing is repaired
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source [file join [file dirname [info script]] repair.tcl]
