# Timing view of the routed lane at one corner (LANE_CORNER), and at the slow corner its LEF.
# One corner a session: with several loaded, every view takes the slow clock to output.

set corner $env(LANE_CORNER)
set libs(slow) $env(LANE_LIBS_SLOW)
set libs(fast) $env(LANE_LIBS_FAST)
set libs(typ) $env(LANE_LIBS_TYP)
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $env(LANE_ODB)

# The layout flow's constraints without drivers, so that the top's drivers count once, with
# the tree built and the clock propagated through it
set lane_view 1
set ::clock_tree_built 1
read_sdc $env(LANE_SDC)
set_propagated_clock [all_clocks]
read_spef $env(LANE_SPEF)

write_timing_model -library_name wic_lane_$corner $env(LANE_ABSTRACT)/wic_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $env(LANE_ABSTRACT)/wic_lane.lef
}
