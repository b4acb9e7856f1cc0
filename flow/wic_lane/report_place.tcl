# Timing and area of the placed lane, functional mode, slow and fast corners

define_corners slow fast
foreach lib $env(LANE_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $env(LANE_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $env(LANE_ODB)
read_sdc constraints/wic_lane_func.sdc
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $env(LANE_REPORTS)
foreach corner {slow fast} {
  puts [format "lane: %s corner, setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  report_checks -path_delay max -scene $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > $out/setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 10 -sort_by_slack > $out/hold_$corner.rpt
}

# Strip data, the chip's critical path
set strip_data [get_ports {sd_data[*]}]
report_checks -from $strip_data -path_delay max -scene slow -group_path_count 64 \
  -endpoint_path_count 1 -format end > $out/strip_data_slow.rpt
report_checks -from $strip_data -path_delay max -scene slow -fields {slew cap} > $out/strip_data_worst.rpt
set worst 1e30
set worst_pin ""
foreach port $strip_data {
  set paths [find_timing_paths -from $port -path_delay max -scenes slow]
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $port]
    }
  }
}
puts [format "lane: strip data, worst setup slack %.3f ns at %s, slow corner" $worst $worst_pin]

# Area: the largest cells and the masters by area
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set by_master {}
set cells {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  dict incr by_master [$master getName]
  lappend cells [list $area [$inst getName] [$master getName]]
  if {![$master isBlock]} {
    set total [expr {$total + $area}]
  }
}
set channel [open $out/area.rpt w]
puts $channel [format "%d instances, %.0f um2 of standard cells" [llength $cells] $total]
puts $channel "\nLargest instances"
foreach cell [lrange [lsort -real -decreasing -index 0 $cells] 0 19] {
  puts $channel [format "  %10.1f  %-40s %s" {*}$cell]
}
puts $channel "\nMasters by area"
set masters {}
dict for {name count} $by_master {
  set master [[ord::get_db] findMaster $name]
  lappend masters [list [expr {$count * [$master getWidth] * [$master getHeight] / $micron / $micron}] $count $name]
}
foreach master [lrange [lsort -real -decreasing -index 0 $masters] 0 24] {
  puts $channel [format "  %10.1f  %6d  %s" {*}$master]
}
close $channel
puts [format "lane: %d instances, %.0f um2 of standard cells; see area.rpt" [llength $cells] $total]
