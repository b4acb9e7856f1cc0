# Flat power of the chip with every lane instance, from the routed netlists, the parasitics
# of both levels and the switching activity of a gate-level run of the workload

proc fail {message} {
  puts "power: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is not given"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    fail "no $path ($name)"
  }
  return $path
}

# Libraries and both levels' netlists
foreach lib [setting POWER_LIBS] {
  if {![file isfile $lib]} {
    fail "no Liberty $lib"
  }
  read_liberty $lib
}
foreach netlist [setting POWER_NETLISTS] {
  if {![file isfile $netlist]} {
    fail "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design [setting POWER_TOP]

set blocks [get_cells -quiet -hierarchical -filter "ref_name == [setting POWER_BLOCK]"]
if {[llength $blocks] != [setting POWER_BLOCK_COUNT]} {
  fail "[llength $blocks] instances of [setting POWER_BLOCK], expected $::env(POWER_BLOCK_COUNT)"
}

# Parasitics: the top's, and each lane instance's own extraction by the block map
read_spef [input_file POWER_TOP_SPEF]
if {[llength $blocks]} {
  set block_map {}
  set fd [open [input_file POWER_BLOCK_MAP]]
  foreach line [split [string trim [read $fd]] "\n"] {
    if {![regexp {^(\d+) (\S+)$} $line -> index name]} {
      fail "unparsed line in $::env(POWER_BLOCK_MAP): $line"
    }
    dict set block_map [string map {\\ ""} $name] $index
  }
  close $fd
}
foreach instance $blocks {
  set name [get_full_name $instance]
  if {![dict exists $block_map $name]} {
    fail "$name is not in $::env(POWER_BLOCK_MAP)"
  }
  set spef [format [setting POWER_BLOCK_SPEF] [dict get $block_map $name]]
  if {![file isfile $spef]} {
    fail "no $spef for $name"
  }
  read_spef -path $name $spef
  puts "power: $name parasitics from [file tail $spef]"
}

# The functional mode's clocks and the board's loads, behind a built tree
set ::clock_tree_built 1
read_sdc [input_file POWER_SDC]

# Activity of every net the run saw, on all leaf pins of the net
source [input_file POWER_ACTIVITY]
set missing 0
set annotated 0
foreach {name density duty} $activity {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    if {[incr missing] <= 10} {
      puts "power: net $name of the activity is not in the netlist"
    }
    continue
  }
  set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == false"]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated [llength $pins]
  }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports]} {
    set_power_activity -input_ports [get_ports -quiet $ports -filter "direction == input"] \
      -density $density -duty $duty
  }
}
puts "power: activity on $annotated pins, $missing nets of the run not in the netlist"
if {$missing > 0} {
  fail "$missing nets of the activity are not in the netlist"
}

# Power of every leaf instance, and the pins whose activity did not come from the run
set table [open [setting POWER_INSTANCES] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set origins {}
set unannotated [open [setting POWER_UNANNOTATED] w]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ne "user"} {
      puts $unannotated "[get_full_name $pin] $origin"
    }
  }
}
close $table
close $unannotated
set fd [open [setting POWER_COVERAGE] w]
puts $fd "\{[join [lmap {origin count} $origins {format {"%s": %d} $origin $count}] {, }]\}"
close $fd
puts "power: pin activity by origin: $origins"

report_power > [setting POWER_REPORT]
puts "power: PASS"
