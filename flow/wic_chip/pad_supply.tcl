# Supply pads to the core ring
#
# The pads' core supplies are rails inside the pad that stop 2 um short of
# its inner edge, which the grid builder's pad connection does not take.
# Each VDD and VSS pad gets a strap from its own rail to its ring instead.
# A VDD pad's rail is on TopMetal2, since the VSS rail lies nearer the core
# on TopMetal1; a VSS pad's rail is on TopMetal1. A strap that would meet
# the other net's ring on its own layer hops over it on the other top metal.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set layers [list [$tech findLayer TopMetal1] [$tech findLayer TopMetal2]]
set via [$tech findVia TopVia2EWNS]
set spacing [expr {round(2.5 * $micron)}]
set widest [expr {30 * $micron}]
set narrowest [expr {8 * $micron}]
set via_pitch [expr {round(2.0 * $micron)}]
set enclosure [expr {round(1.0 * $micron)}]

set core [$block getCoreArea]

# Box helpers: a box is {x0 y0 x1 y1}; along and depth pick the axes of a side
proc span {box axis} {
  if {$axis eq "x"} { return [list [lindex $box 0] [lindex $box 2]] }
  return [list [lindex $box 1] [lindex $box 3]]
}
proc make_box {along_axis along depth} {
  lassign $along a0 a1
  lassign $depth d0 d1
  if {$along_axis eq "x"} { return [list $a0 $d0 $a1 $d1] }
  return [list $d0 $a0 $d1 $a1]
}
proc overlaps {first second} {
  expr {[lindex $first 0] < [lindex $second 2] && [lindex $second 0] < [lindex $first 2] &&
        [lindex $first 1] < [lindex $second 3] && [lindex $second 1] < [lindex $first 3]}
}

# Supply shapes already drawn, by net and layer
proc grid_shapes {block net layer} {
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$wire getWireShapeType]]
    }
  }
  return $shapes
}

# The widest free stretch along the rail, clear of the other net's shapes,
# at most the widest strap wide and centred in the stretch
# (blockers: pairs of a depth range and the shapes that a strap there must clear)
proc free_window {along along_axis blockers spacing widest narrowest} {
  set cuts {}
  foreach {depth shapes} $blockers {
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      set grown [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      if {[overlaps $grown [make_box $along_axis $along $depth]]} {
        lappend cuts [span $grown $along_axis]
      }
    }
  }
  lassign $along start end
  set best {0 0}
  foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $end $end]]] {
    lassign $cut c0 c1
    if {min($c0, $end) - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start [expr {min($c0, $end)}]]
    }
    set start [expr {max($start, $c1)}]
  }
  lassign $best b0 b1
  if {$b1 - $b0 < $narrowest} { return {} }
  set middle [expr {($b0 + $b1) / 2}]
  set half [expr {min($b1 - $b0, $widest) / 2}]
  return [list [expr {$middle - $half}] [expr {$middle + $half}]]
}

# The ring of a net on a pad's side: its nearest wire that runs past the pad
proc ring_band {block net along_axis depth_axis pad_along pad_box inward} {
  set best {}
  foreach layer [list [[ord::get_db_tech] findLayer TopMetal1] [[ord::get_db_tech] findLayer TopMetal2]] {
    foreach shape [grid_shapes $block $net $layer] {
      if {[lindex $shape 4] ne "RING"} continue
      set box [lrange $shape 0 3]
      lassign [span $box $along_axis] a0 a1
      if {$a0 > [lindex $pad_along 0] || $a1 < [lindex $pad_along 1]} continue
      set depth [span $box $depth_axis]
      set pad_depth [span $pad_box $depth_axis]
      set distance [expr {$inward > 0 ? [lindex $depth 0] - [lindex $pad_depth 1] : [lindex $pad_depth 0] - [lindex $depth 1]}]
      if {$distance < 0} continue
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $layer $depth] }
    }
  }
  return $best
}

# Vias between the top metals already drawn, as boxes. A strap can land where
# the grid builder has put its own via arrays (a core strap meeting the ring),
# and cuts placed over or beside those broke the cut spacing at routing.
proc top_via_boxes {block} {
  set boxes {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getTechVia]
        if {$via eq "NULL"} { set via [$wire getBlockVia] }
        if {[[$via getTopLayer] getName] ne "TopMetal2" || [[$via getBottomLayer] getName] ne "TopMetal1"} continue
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}
set ::top_vias [top_via_boxes $block]
set ::via_clearance [expr {round(0.1 * $micron)}]

proc add_vias {swire via box pitch enclosure} {
  lassign $box x0 y0 x1 y1
  set via_box [$via getBBox]
  set count 0
  for {set x [expr {$x0 + $enclosure}]} {$x <= $x1 - $enclosure} {incr x $pitch} {
    for {set y [expr {$y0 + $enclosure}]} {$y <= $y1 - $enclosure} {incr y $pitch} {
      set margin $::via_clearance
      set candidate [list [expr {$x + [$via_box xMin] - $margin}] [expr {$y + [$via_box yMin] - $margin}] \
        [expr {$x + [$via_box xMax] + $margin}] [expr {$y + [$via_box yMax] + $margin}]]
      set clear 1
      foreach drawn $::top_vias {
        if {[overlaps $candidate $drawn]} { set clear 0; break }
      }
      if {!$clear} continue
      odb::dbSBox_create $swire $via $x $y STRIPE
      lappend ::top_vias [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
      incr count
    }
  }
  return $count
}

set joined 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    sg13g2_IOPadVdd { set net VDD; set other VSS; set pin vdd }
    sg13g2_IOPadVss { set net VSS; set other VDD; set pin vss }
    default { continue }
  }

  # Side of the die, and the direction towards the core
  set box [$inst getBBox]
  if {[$box xMax] <= [$core xMin]} {
    set along_axis y; set depth_axis x; set inward 1
  } elseif {[$box xMin] >= [$core xMax]} {
    set along_axis y; set depth_axis x; set inward -1
  } elseif {[$box yMax] <= [$core yMin]} {
    set along_axis x; set depth_axis y; set inward 1
  } else {
    set along_axis x; set depth_axis y; set inward -1
  }
  set pad_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set pad_along [span $pad_box $along_axis]

  # The pad's own rail: the innermost of its net on a top metal with no
  # rail of the other net between it and the core
  set rails {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ne $pin && $name ne [string tolower $other]} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[lsearch $layers $layer] < 0} continue
      set shape_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lassign [span $shape_box $along_axis] s0 s1
      if {$s1 - $s0 < 60 * $micron} continue
      lappend rails [list $name $layer $shape_box]
    }
  }
  set rail ""
  foreach candidate $rails {
    lassign $candidate name layer shape_box
    if {$name ne $pin} continue
    set depth [expr {$inward * [lindex [span $shape_box $depth_axis] [expr {$inward > 0 ? 1 : 0}]]}]
    set blocked 0
    foreach entry $rails {
      lassign $entry other_name other_layer other_box
      if {$other_name eq $pin || $other_layer ne $layer} continue
      if {$inward * [lindex [span $other_box $depth_axis] [expr {$inward > 0 ? 1 : 0}]] > $depth} { set blocked 1 }
    }
    if {!$blocked && ($rail eq "" || $depth > [lindex $rail 3])} {
      set rail [list $layer $shape_box [span $shape_box $along_axis] $depth]
    }
  }
  if {$rail eq ""} {
    utl::error FLW 950 "[$inst getName] has no $pin rail that reaches towards the core"
  }
  lassign $rail rail_layer rail_box rail_along

  set own [ring_band $block $net $along_axis $depth_axis $pad_along $pad_box $inward]
  set foreign [ring_band $block $other $along_axis $depth_axis $pad_along $pad_box $inward]
  if {![llength $own] || ![llength $foreign]} {
    utl::error FLW 951 "no core ring beside [$inst getName]"
  }
  lassign $own own_distance ring_layer own_depth
  lassign $foreign foreign_distance foreign_layer foreign_depth

  # Depth ranges, from the rail outwards
  set rail_depth [span $rail_box $depth_axis]
  set start [lindex $rail_depth [expr {$inward > 0 ? 0 : 1}]]
  set own_far [lindex $own_depth [expr {$inward > 0 ? 1 : 0}]]
  set hop [expr {$rail_layer eq $foreign_layer && $foreign_distance < $own_distance}]
  set other_layer [lindex $layers [expr {1 - [lsearch $layers $rail_layer]}]]

  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  if {!$hop} {
    set depth [lsort -integer [list $start $own_far]]
    set blockers [list $depth [grid_shapes $block $other $rail_layer]]
    set window [free_window $rail_along $along_axis $blockers $spacing $widest $narrowest]
    if {![llength $window]} { utl::error FLW 952 "no room for a strap from [$inst getName]" }
    set strap [make_box $along_axis $window $depth]
    odb::dbSBox_create $swire $rail_layer {*}$strap STRIPE
    if {$rail_layer ne $ring_layer} {
      add_vias $swire $via [make_box $along_axis $window $own_depth] $via_pitch $enclosure
    }
  } else {
    # Up to the other top metal short of the other net's ring, across it, and down onto the own ring
    set near [lindex $foreign_depth [expr {$inward > 0 ? 0 : 1}]]
    set turn [expr {$near - $inward * $spacing}]
    set landing [expr {$turn - $inward * 6 * $micron}]
    set first_depth [lsort -integer [list $start $turn]]
    set second_depth [lsort -integer [list $landing $own_far]]
    set blockers [list $first_depth [grid_shapes $block $other $rail_layer] \
      $second_depth [grid_shapes $block $other $other_layer]]
    set window [free_window $rail_along $along_axis $blockers $spacing $widest $narrowest]
    if {![llength $window]} { utl::error FLW 952 "no room for a strap from [$inst getName]" }
    odb::dbSBox_create $swire $rail_layer {*}[make_box $along_axis $window $first_depth] STRIPE
    odb::dbSBox_create $swire $other_layer {*}[make_box $along_axis $window $second_depth] STRIPE
    add_vias $swire $via [make_box $along_axis $window [lsort -integer [list $landing $turn]]] $via_pitch $enclosure
    add_vias $swire $via [make_box $along_axis $window $own_depth] $via_pitch $enclosure
  }
  incr joined
}
utl::info FLW 953 "$joined supply pads joined to the core ring"

# Every supply shape, the pads' rails among them, in one piece
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 954 "the $net grid is in more than one piece"
  }
}
