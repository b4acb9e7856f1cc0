# Timing of a stage at the slow and fast corners, and the strip read per lane

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(CHIP_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHIP_ODB)
# Behind the clock tree the constraints propagate the clocks
set ::clock_tree_built [expr {[info exists ::env(CHIP_TREE)] && $::env(CHIP_TREE)}]
read_sdc -mode func $::env(CHIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

foreach corner {slow fast} {
  puts [format "chip: %-4s worst setup slack %8.3f ns, worst hold slack %8.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Strip read: from the strip SRAMs' clock through both muxes to each lane's sd_data pins
set strip_clocks {}
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_2048x64_* $master]} {
    lappend strip_clocks [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]
  } elseif {$master eq "wic_lane"} {
    lappend lanes [$inst getName]
  }
}
foreach lane [lsort -dictionary $lanes] {
  set pins [get_pins -of_objects [get_cells $lane] -filter "name =~ sd_data*"]
  foreach corner {slow} {
    set path [lindex [find_timing_paths -from $strip_clocks -to $pins -path_delay max -corner $corner] 0]
    puts [format "chip: strip read to %-20s %s slack %8.3f ns, arrival %7.3f ns" $lane $corner \
      [get_property $path slack] [get_property $path arrival]]
  }
  report_checks -from $strip_clocks -to $pins -path_delay max -format full_clock_expanded -fields {slew cap fanout}
}

# Behind the tree: clock arrivals at the strip SRAMs, the lanes and the core's registers,
# and scan capture mode
proc rising_arrival {scene pin} {
  set file [file join $::env(CHIP_REPORTS) arrival.txt]
  sta::redirect_file_begin $file
  report_arrival -scene $scene -digits 3 $pin
  sta::redirect_file_end
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  if {[regexp {\(sys_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {- -}
}

if {$::clock_tree_built} {
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_sequential]} {
      lappend registers $pin
    }
  }
  foreach corner {slow fast} {
    foreach pin [concat $strip_clocks [get_pins -of_objects [get_cells $lanes] -filter "name == clk"]] {
      lassign [rising_arrival $corner $pin] early late
      puts [format "chip: clock arrival %-4s %-44s early %6s late %6s ns" $corner [get_full_name $pin] $early $late]
    }
    set late {}
    foreach pin $registers {
      set value [lindex [rising_arrival $corner $pin] 1]
      if {$value ne "-"} { lappend late $value }
    }
    set late [lsort -real $late]
    puts [format "chip: clock arrival %-4s %d core registers on sys_clk, late %.3f to %.3f ns, mean %.3f ns" \
      $corner [llength $late] [lindex $late 0] [lindex $late end] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
  }

  read_sdc -mode capture $::env(CHIP_CAPTURE_SDC)
  define_scene capture_slow -mode capture -liberty $::env(CHIP_LIBS_SLOW)
  define_scene capture_fast -mode capture -liberty $::env(CHIP_LIBS_FAST)
  estimate_parasitics -placement
  foreach corner {slow fast} {
    puts [format "chip: capture %-4s worst setup slack %8.3f ns, worst hold slack %8.3f ns" $corner \
      [worst_slack -max -scene capture_$corner] [worst_slack -min -scene capture_$corner]]
  }
  report_checks -path_delay min -scene capture_fast -format full_clock_expanded
  report_checks -path_delay max -scene capture_slow -format full_clock_expanded
  set_mode func
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
