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
proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set source -
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set source "[[$other getInst] getName]/[[$other getMTerm] getName]" }
      }
    }
    lappend drivers [[$iterm getMTerm] getName] $source
  }
  return $drivers
}

set start_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set start_wires [$net getName] [expr {$wire eq "NULL" ? "" : "[$wire getLength] [$wire length] [$wire count]"}]
}

set start_insts_set {}
set start_placed {}
set start_inputs {}
foreach inst [$block getInsts] {
  dict set start_insts_set [$inst getName] [$inst isDoNotTouch]
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    dict set start_inputs [$inst getName] [input_drivers $inst]
  }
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

# Cells of repair, diodes and fillers that the ECO added carry its prefix, like
# the cells of its edit, so that its record and the frozen comparison tell them
# from the start's
set record [open $::env(ECO_RECORD) a]
set repair_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts_set $name] || [string match eco_* $name] || [string match spare_* $name]
      || [string match u_core.* $name]} continue
  $inst rename "eco_$name"
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_antennanp sg13g2_fill_1 sg13g2_fill_2}} {
    puts $record "repair: eco_$name $master"
    incr repair_cells
  }
}
puts $record "repair cells: $repair_cells"

# Start cells whose inputs the ECO changed, by kind
dict for {name drivers} $start_inputs {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set now [input_drivers $inst]
  if {$now eq $drivers || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
  set kinds {}
  foreach {pin was} $drivers {pin_now is} $now {
    if {$was eq $is} continue
    if {$pin eq "SCD"} {
      lappend kinds "scan link"
    } elseif {$pin eq "CLK" || $pin eq "A" && [string match clk* $name]} {
      lappend kinds "clock"
    } elseif {[dict exists $cut "$name/$pin"]} {
      lappend kinds "endpoint"
    } else {
      lappend kinds "buffered input"
    }
  }
  puts $record "changed: $name ([join [lsort -unique $kinds] {, }])"
}

# Nets whose wires are new, gone, or differ from the start's in length or in their segments and vias
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set shape [expr {$wire eq "NULL" ? "" : "[$wire getLength] [$wire length] [$wire count]"}]
  if {![dict exists $start_wires [$net getName]] || [dict get $start_wires [$net getName]] ne $shape} {
    incr rerouted
  }
}
dict for {name shape} $start_wires {
  if {$shape ne "" && [$block findNet $name] eq "NULL"} { incr rerouted }
}
puts $record "nets rerouted: $rerouted"
close $record
write_db $::env(ECO_RESULTS)/5_route.odb
