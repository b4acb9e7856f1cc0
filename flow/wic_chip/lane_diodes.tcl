# Diodes at the lanes' edges
#
# The lane's abstract gives its pins no antenna areas, so the antenna check
# sees neither the gates behind a lane input nor a lane output's driver, and
# a long top wire into either can break the rule in the GDS unseen. Each net
# into a lane gets a diode beside the lane's pin, and each gate that a lane
# drives gets one beside it. Each diode keeps the pin it protects, so that
# lane_diodes_post.tcl can join it to that pin's net again after the repairs
# at global route have split the nets.
#
# The lanes' west pins face the channel that the floorplan's soft blockage
# keeps free of placement, and the legaliser shuns it for new cells too: it
# packed the diodes into a column a few sites wide beside each lane, spilled
# them along the edge and left over a fifth of them more than 20 um from
# their pins. The soft blockages are lifted while the diodes are legalised
# and set again after.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc place_diode {block diode pin box name} {
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect [$pin getNet]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend ::lane_diodes [list $inst [$box xMin] [$box yMin] \
                           [[$pin getInst] getName] [[$pin getMTerm] getName]]
}
set ::lane_diodes {}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wic_lane"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      place_diode $block $diode $iterm [$iterm getBBox] "lane_diode_$count"
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![[[$load getInst] getMaster] isCore]} continue
        place_diode $block $diode $load [[$load getInst] getBBox] "lane_diode_$count"
        incr count
      }
    }
  }
}
set soft {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
global_connect
detailed_placement
foreach box $soft {
  [odb::dbBlockage_create $block {*}$box] setSoft
}

# A diode that found no row near its pin (the lowest lane's south pins lie on
# the core's edge) would only lengthen the net, so it is taken out again.
set far [expr {20 * [$block getDbUnitsPerMicron]}]
set dropped 0
set kept {}
foreach entry $::lane_diodes {
  lassign $entry inst x y
  lassign [$inst getLocation] placed_x placed_y
  if {abs($placed_x - $x) + abs($placed_y - $y) > $far} {
    odb::dbInst_destroy $inst
    incr dropped
  } else {
    lappend kept $entry
  }
}
set ::lane_diodes $kept
utl::info FLW 960 "[expr {$count - $dropped}] diodes at the lanes' pins and loads, $dropped without a row nearby left out"
check_placement
