# Timing of the routed lane in one mode (LANE_REPORT_SDC), slow and fast corners, on the
# final extraction

define_corners slow fast
foreach lib $env(LANE_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $env(LANE_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $env(LANE_ODB)
set ::clock_tree_built 1
read_sdc $env(LANE_REPORT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $env(LANE_SPEF)
}

set mode [file rootname [file tail $env(LANE_REPORT_SDC)]]
set out $env(LANE_REPORTS)
foreach corner {slow fast} {
  puts [format "lane: routed, %s, %s corner, setup slack %.3f ns (TNS %.3f), hold slack %.3f ns" \
    $mode $corner [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
  report_checks -path_delay max -scene $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > $out/routed_${mode}_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 10 -sort_by_slack \
    > $out/routed_${mode}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/routed_${mode}_limits.rpt
puts "lane: routed, $mode, [llength [split [string trim [read [open $out/routed_${mode}_limits.rpt]]] \n]] lines of limit violations"
