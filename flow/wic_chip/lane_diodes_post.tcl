# After global route: each lane diode back on the net of the pin it protects
#
# The repairs at global route buffer the nets into the lanes and deal their
# loads out again, diodes included, so a diode can end on the net of another
# lane's pin while its own pin's net is left without one. Each diode that
# lane_diodes.tcl kept is joined again to the net of its pin, which lies
# beside it, and the changed nets are routed again. A diode whose pin's cell
# the repairs removed stays where it is.

set block [ord::get_db_block]
global_route -start_incremental
set moved 0
set orphans 0
foreach entry $::lane_diodes {
  lassign $entry inst x y pin_inst pin_name
  set owner [$block findInst $pin_inst]
  if {$owner eq "NULL"} {
    incr orphans
    continue
  }
  set pin_net [[$owner findITerm $pin_name] getNet]
  set diode_pin [$inst findITerm A]
  if {$pin_net eq "NULL" || $pin_net eq [$diode_pin getNet]} continue
  $diode_pin disconnect
  $diode_pin connect $pin_net
  incr moved
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_lane_diodes.rpt
utl::info FLW 961 "[llength $::lane_diodes] lane diodes: $moved joined to their pins' nets again, $orphans whose pin's cell is gone left as they were"
estimate_parasitics -global_routing
