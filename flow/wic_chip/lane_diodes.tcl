# Diodes at the lanes' edges
#
# The lane's abstract gives its pins no antenna areas, so the antenna check
# sees neither the gates behind a lane input nor a lane output's driver, and
# a long top wire into either can break the rule in the GDS unseen. Each net
# into a lane gets a diode beside the lane's pin, and each gate that a lane
# drives gets one beside it.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc place_diode {block diode net box name} {
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wic_lane"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      place_diode $block $diode $net [$iterm getBBox] "lane_diode_$count"
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![[[$load getInst] getMaster] isCore]} continue
        place_diode $block $diode $net [[$load getInst] getBBox] "lane_diode_$count"
        incr count
      }
    }
  }
}
utl::info FLW 960 "$count diodes at the lanes' pins and loads"

global_connect
detailed_placement
check_placement
