# Lane pins by side. Strip data and the grant come from the strip block to the west; payload
# and status go east to the packer's channel; clock, reset, test and scan pins sit on the
# south edge, where the chip's scan chains pass from lane to lane.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Logic rows only: the SRAM and its halo fill the north of the west and east edges
set rows_top 0
foreach row [$block getRows] {
  set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
}
set logic_edge "[expr {[[$block getCoreArea] yMin] / double($micron)}]-[expr {$rows_top / double($micron)}]"

proc lane_ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 930 "no port matches $patterns"
  }
  return $names
}

set_io_pin_constraint -region left:$logic_edge \
  -pin_names [lane_ports $block {sd_* cfg_budget*}]
set_io_pin_constraint -region right:$logic_edge \
  -pin_names [lane_ports $block {cb_* st_*}]
set_io_pin_constraint -region bottom:* \
  -pin_names [lane_ports $block {clk rst_n test_mode scan_en scan_in* scan_out*}]

# Every signal port has a side
set sided [concat [lane_ports $block {sd_* cfg_budget*}] [lane_ports $block {cb_* st_*}] \
  [lane_ports $block {clk rst_n test_mode scan_en scan_in* scan_out*}]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $sided} {
    utl::error FLW 931 "port [$bterm getName] has no side"
  }
}

# Release 1.2's positions, which the chip's routes to the lanes were built for
source [file join [file dirname [info script]] pins_release_1_2.tcl]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    utl::error FLW 932 "port [$bterm getName] has no position of release 1.2"
  }
}
