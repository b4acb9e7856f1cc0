# Spare gates for later metal-only fixes
#
# Clusters of gates with their inputs tied low and their outputs open, in the
# three areas of the top's logic: the strip channel, the channel west of the
# lanes and the band north of the strip block by the packer and the link.
# They are placed here, after global placement, and legalised with the rest.
# No spare flop is added, since it would stand outside the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(CHIP_MACRO_HALO) * $micron)}]

proc extent {boxes} {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  list $x0 $y0 $x1 $y1
}

set strips {}
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_2048x64_* $master]} {
    lappend strips [$inst getBBox]
  }
  if {$master eq "wic_lane"} {
    lappend lanes [$inst getBBox]
  }
}
if {[llength $strips] != 4 || ![llength $lanes]} {
  utl::error FLW 970 "spares: [llength $strips] strip SRAMs and [llength $lanes] lanes found"
}

# Lines along which the clusters are spread
lassign [extent $strips] strip_x0 strip_y0 strip_x1 strip_y1
lassign [extent $lanes] lane_x0 lane_y0 lane_x1 lane_y1
set strip_middle [expr {($strip_y0 + $strip_y1) / 2}]
set lower_top -1e18
set upper_bottom 1e18
foreach box $strips {
  if {[$box yMax] < $strip_middle} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set channel_y [expr {($lower_top + $upper_bottom) / 2}]
set west_x [expr {($strip_x1 + $halo + $lane_x0) / 2}]
set north_y [expr {($strip_y1 + $halo + [$core yMax]) / 2}]
set areas [list \
  strip [list $strip_x0 $channel_y $strip_x1 $channel_y] \
  west  [list $west_x $lane_y0 $west_x $lane_y1] \
  north [list [expr {$strip_x0 + ($strip_x1 - $strip_x0) / 4}] $north_y $lane_x1 $north_y]]

# Four clusters an area
set clusters 4
set kinds {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_buf_1}
set count 0
foreach {area line} $areas {
  lassign $line x0 y0 x1 y1
  for {set k 0} {$k < $clusters} {incr k} {
    set x [expr {round($x0 + ($x1 - $x0) * ($k + 0.5) / $clusters)}]
    set y [expr {round($y0 + ($y1 - $y0) * ($k + 0.5) / $clusters)}]
    set prefix "spare_${area}_$k"
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}_tie"]
    set low [odb::dbNet_create $block "${prefix}_low"]
    [$tie findITerm L_LO] connect $low
    set cells [list $tie]
    set index 0
    foreach kind $kinds {
      set cell [odb::dbInst_create $block [$db findMaster $kind] "${prefix}_[string range $kind 7 end]_$index"]
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      lappend cells $cell
      incr index
    }
    foreach cell $cells {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
      incr count
    }
  }
}
global_connect
utl::info FLW 971 "spares: $count cells in [expr {[llength $areas] / 2 * $clusters}] clusters"
