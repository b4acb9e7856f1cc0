# Tile check ECO on release 1.0's routed chip: edit, repair, route

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(CHIP_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CHIP_FLOW_DIR)/fastroute.tcl

# Every mode at both corners, as the layout was closed
set ::clock_tree_built 1
read_sdc -mode func $::env(CHIP_SDC)
read_sdc -mode shift $::env(CHIP_SHIFT_SDC)
read_sdc -mode capture $::env(CHIP_CAPTURE_SDC)
foreach mode {shift capture} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(CHIP_LIBS_SLOW)
  define_scene ${mode}_fast -mode $mode -liberty $::env(CHIP_LIBS_FAST)
}
set_mode func

# The start's cells stay as they are: repair may add and size only new cells
# No cell of the start moves: its placed cells stay locked through every
# legalisation, repair and antenna cure of the ECO
set block [ord::get_db_block]
set start_insts_set {}
set start_placed {}
foreach inst [$block getInsts] {
  dict set start_insts_set [$inst getName] [$inst isDoNotTouch]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_placed [$inst getName]
  }
}

# Netlist, places, clocks, scan and spares
global_route -start_incremental
source $::env(CHIP_ECO_DIR)/eco_netlist.tcl
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_edit.rpt
write_db $::env(ECO_RESULTS)/eco_1_edit.odb

proc report_slack {stage} {
  foreach mode {func shift capture} {
    set_mode $mode
    puts [format "eco: %-8s %-8s setup %8.3f ns, hold %8.3f ns" $stage $mode [worst_slack -max] [worst_slack -min]]
  }
  set_mode func
}
estimate_parasitics -global_routing
report_slack edit

# Repair on the global routes
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts_set [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend start_cells $inst
  }
}
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
foreach mode {func shift capture} {
  set_mode $mode
  repair_timing -setup -skip_cell_moves
}
foreach mode {func shift capture} {
  set_mode $mode
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
}
set_mode func
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend repaired $inst
  }
}
legalise $repaired
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack repair
write_db $::env(ECO_RESULTS)/eco_2_repair.odb
foreach inst $start_cells {
  $inst setDoNotTouch [dict get $start_insts_set [$inst getName]]
}

# Fillers in the gaps that the ECO opened, then the open rows cleared as the
# layout had them
filler_placement -prefix eco_fill_ $::env(CHIP_FILL_CELLS)
source $::env(CHIP_FLOW_DIR)/fill_rows.tcl

# Detailed route from the wires that are left, with antenna repair
set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement -prefix eco_fill_ $::env(CHIP_FILL_CELLS)
source $::env(CHIP_FLOW_DIR)/fill_rows.tcl
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

foreach name $start_placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
write_db $::env(ECO_RESULTS)/5_route.odb
