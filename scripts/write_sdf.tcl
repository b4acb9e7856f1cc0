# Delays of a routed netlist at one corner, from its extracted parasitics, as SDF

proc fail {message} {
  puts "sdf: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is not given"
  }
  return $::env($name)
}

proc input_files {name} {
  set paths [setting $name]
  foreach path $paths {
    if {![file isfile $path]} {
      fail "no $path ($name)"
    }
  }
  return $paths
}

# Libraries and netlists
foreach lib [input_files SDF_LIBS] {
  read_liberty $lib
}
foreach netlist [input_files SDF_NETLISTS] {
  read_verilog $netlist
}
link_design [setting SDF_TOP]

# Parasitics of the level, and of each block instance by its path
read_spef [input_files SDF_SPEF]
set blocks {}
if {[info exists ::env(SDF_BLOCK)] && $::env(SDF_BLOCK) ne ""} {
  set blocks [get_cells -hierarchical -filter "ref_name == $::env(SDF_BLOCK)"]
  if {[llength $blocks] != [setting SDF_BLOCK_COUNT]} {
    fail "[llength $blocks] instances of $::env(SDF_BLOCK), expected $::env(SDF_BLOCK_COUNT)"
  }
  set block_spef [input_files SDF_BLOCK_SPEF]
  foreach instance $blocks {
    read_spef -path [get_full_name $instance] $block_spef
  }
}

# Every driver with loads must have parasitics, or its wires would be taken as ideal
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation count in the report"
}
set missing 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing loaded nets have no parasitics"
}

# Driving cells and loads of the mode
set ::clock_tree_built 1
read_sdc [input_files SDF_SDC]

write_sdf -digits 4 -compute_unused_arcs [setting SDF_OUT]
puts "sdf: [setting SDF_TOP] [llength [get_cells -hierarchical *]] cells, [llength $blocks] blocks, written to [setting SDF_OUT]"
