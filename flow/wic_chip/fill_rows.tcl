# Fillers beside the cells, placed ahead of detailed routing
#
# The cells fill a few percent of the core, and fillers in every free site
# (some 750,000) hold no Activ or poly, so the chip would miss the density
# rules with no room left for fill. Fillers stay within a reach of every cell,
# where wells and implants must run on, and a longer gap in a row is left open
# for the density fill of the GDS.

filler_placement $::env(CHIP_FILL_CELLS)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round($::env(CHIP_FILL_REACH) * $micron)}]
set shortest [expr {round(10.0 * $micron)}]
set fillers [regexp -all -inline {\S+} $::env(CHIP_FILL_CELLS)]

# Cells and fillers by row
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  set filler [expr {[lsearch -exact $fillers [$master getName]] >= 0}]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $filler $inst]
}

# In each row, the fillers of a gap that lie more than the reach from the
# cells at its ends; the ends of a row count as far away
set removed 0
set kept 0
dict for {y entries} $rows {
  set gap {}
  set left -1e12
  foreach entry [concat [lsort -integer -index 0 $entries] [list [list 1e12 1e12 0 ""]]] {
    lassign $entry x0 x1 filler inst
    if {$filler} {
      lappend gap $entry
      continue
    }
    if {$x0 - $left >= 2 * $reach + $shortest} {
      foreach member $gap {
        lassign $member f0 f1 - finst
        if {$f0 >= $left + $reach && $f1 <= $x0 - $reach} {
          odb::dbInst_destroy $finst
          incr removed
        } else {
          incr kept
        }
      }
    } else {
      incr kept [llength $gap]
    }
    set gap {}
    set left $x1
  }
}
utl::info FLW 961 "$kept fillers beside the cells, $removed taken out of open rows"
check_placement
