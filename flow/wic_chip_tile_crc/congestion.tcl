# Global route of a routed chip from scratch, for its tightest area only
#
# The incremental routes of the ECO print no figure for the whole die, so the
# start and the ECO's result are each routed again here with the settings of
# release 1.0's global route, and nothing is written back.

read_db $::env(CONGESTION_ODB)
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
source $::env(CHIP_FLOW_DIR)/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose
