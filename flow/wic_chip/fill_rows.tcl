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

# Open stretches start and end on a grid of ten sites across all rows. Ends
# that differ by a site or two between neighbouring rows left the wells of
# the two rows a site apart (NW.b).
set origin [[$block getCoreArea] xMin]
set grid [expr {10 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
proc on_grid {value origin grid rounding} {
  set steps [expr {double($value - $origin) / $grid}]
  set steps [expr {$rounding eq "ceil" ? ceil($steps) : floor($steps)}]
  expr {$origin + entier($steps) * $grid}
}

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
      set open_start [on_grid [expr {$left + $reach}] $origin $grid ceil]
      set open_end [on_grid [expr {$x0 - $reach}] $origin $grid floor]
      foreach member $gap {
        lassign $member f0 f1 - finst
        if {$f0 >= $open_start && $f1 <= $open_end} {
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
