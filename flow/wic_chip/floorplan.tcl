# Macro placement and channels

set block [ord::get_db_block]
set halo $::env(CHIP_MACRO_HALO)
set channel $::env(CHIP_STRIP_CHANNEL)
set lane_channel $::env(CHIP_LANE_CHANNEL)

proc um {dbu} { ord::dbu_to_microns $dbu }
proc snap {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}
proc snap_up {value origin pitch} {
  expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

# Macros by master
set strips {}
set obufs {}
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_2048x64_* $master]} {
    if {![regexp {p([01])b([01])} [$inst getName] -> buffer bank]} {
      error "floorplan: strip SRAM [$inst getName] names no buffer and bank"
    }
    dict set strips $buffer$bank $inst
  } elseif {[string match RM_IHPSG13_2P_512x32_* $master]} {
    lappend obufs $inst
  } elseif {$master eq "wic_lane"} {
    lappend lanes [list [regsub -all {\D} [$inst getName] ""] $inst]
  }
}
if {[dict size $strips] != 4} { error "floorplan: [dict size $strips] strip SRAMs, expected 4" }
if {[llength $obufs] != 1} { error "floorplan: [llength $obufs] output SRAMs, expected 1" }
if {[llength $lanes] < 3 || [llength $lanes] > 5} { error "floorplan: [llength $lanes] lanes, expected 3 to 5" }
set lanes [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]
set obuf [lindex $obufs 0]

# Grid
# Macros go on the rows' site grid, which is on the manufacturing grid.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set row [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]

set strip_master [[dict get $strips 00] getMaster]
set strip_width [um [$strip_master getWidth]]
set strip_height [um [$strip_master getHeight]]
set lane_height [um [[[lindex $lanes 0] getMaster] getHeight]]
set obuf_height [um [[$obuf getMaster] getHeight]]

# Strip block and lanes
# The lanes stand east of the strip block, stacked and centred on the east
# end of its channel. Where the stack is taller than that allows, the strip
# block moves north by the difference.
set lane_count [llength $lanes]
set stack_height [expr {$lane_count * $lane_height + ($lane_count - 1) * $halo}]
set strip_y [expr {$core_y0 + max(0.0, $stack_height / 2.0 - $strip_height - $channel / 2.0)}]
set strip_y [snap_up $strip_y $core_y0 $row_height]
set channel_y [expr {$strip_y + $strip_height}]
set upper_y [snap_up [expr {$channel_y + $channel}] $core_y0 $row_height]
set channel_middle [expr {($channel_y + $upper_y) / 2.0}]
set east_x [snap [expr {$core_x0 + $strip_width + $halo}] $core_x0 $site_width]

# Upper row (buffer 0) has its pins facing down, the lower row (buffer 1)
# is mirrored to face up, so both buffers' bit i of a bank meet at one x.
foreach {key x y orient} [list \
  00 $core_x0 $upper_y R0  01 $east_x $upper_y R0 \
  10 $core_x0 $strip_y MX  11 $east_x $strip_y MX] {
  place_macro -macro_name [[dict get $strips $key] getName] -location [list $x $y] -orientation $orient
}

set lane_x [snap [expr {$east_x + $strip_width + $lane_channel}] $core_x0 $site_width]
set lane_y [expr {max($core_y0, $channel_middle - $stack_height / 2.0)}]
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $lane_x [snap_up $lane_y $core_y0 $row_height]] -orientation R0
  set lane_y [expr {$lane_y + $lane_height + $halo}]
}

# Output SRAM in the north-west corner, pins facing south
set obuf_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $obuf_height) / $row_height) * $row_height}]
place_macro -macro_name [$obuf getName] -location [list $core_x0 $obuf_y] -orientation R0

set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [concat [dict values $strips] [list $obuf] $lanes]
foreach inst $macros {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  foreach coord [list [$box xMin] [$box yMin]] {
    if {$coord % $grid} { error "floorplan: [$inst getName] is off the manufacturing grid" }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] does not fit the core"
  }
  puts [format "floorplan: %-40s %-4s at %9.3f %9.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# SRAM halos
# No cell within 40 um of an SRAM, for its pin access and supply straps.
set srams [concat [dict values $strips] [list $obuf]]
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, [um [$box xMin]] - $halo)}]
  set y0 [expr {max($core_y0, [um [$box yMin]] - $halo)}]
  set x1 [expr {min($core_x1, [um [$box xMax]] + $halo)}]
  set y1 [expr {min($core_y1, [um [$box yMax]] + $halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}

# Narrow channels
# The gaps beside and between the lanes are only a halo wide. A soft
# blockage keeps placement out of them but lets repair put buffers there.
set stack_x0 [um [[[lindex $lanes 0] getBBox] xMin]]
set stack_x1 [um [[[lindex $lanes 0] getBBox] xMax]]
set stack_y0 [um [[[lindex $lanes 0] getBBox] yMin]]
set stack_y1 [um [[[lindex $lanes end] getBBox] yMax]]
set strip_x1 [expr {$east_x + $strip_width}]
if {$stack_x0 - $strip_x1 > $halo} {
  create_blockage -region [list [expr {$strip_x1 + $halo}] $stack_y0 $stack_x0 $stack_y1] -soft
}
foreach lower [lrange $lanes 0 end-1] upper [lrange $lanes 1 end] {
  set gap_y0 [um [[$lower getBBox] yMax]]
  set gap_y1 [um [[$upper getBBox] yMin]]
  if {$gap_y1 > $gap_y0} {
    create_blockage -region [list $stack_x0 $gap_y0 $stack_x1 $gap_y1] -soft
  }
}
if {$stack_y0 - $core_y0 > 0 && $stack_y0 - $core_y0 < 2 * $halo} {
  create_blockage -region [list $stack_x0 $core_y0 $stack_x1 $stack_y0] -soft
}

# East pin windows of the lanes
# A lane's coded-word and status pins stand within 40 um at the foot of its
# east edge. The packer's word select takes all four lanes' words, so the
# placer packed it in front of the middle lane's pins, where their wires must
# leave the edge, and global routing filled there. A partial blockage in front
# of each group of a lane's east pins caps the density where the pins escape.
# Pins closer than the reach to each other make one group.
set pin_reach $::env(CHIP_LANE_PIN_REACH)
set pin_density $::env(CHIP_LANE_PIN_DENSITY)
foreach lane $lanes {
  set box [$lane getBBox]
  set master [$lane getMaster]
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin_box [$mterm getBBox]
    if {[$pin_box xMax] < [$master getWidth]} continue
    lappend spans [list [um [$pin_box yMin]] [um [$pin_box yMax]]]
  }
  if {![llength $spans]} {
    error "floorplan: [$lane getName] has no pin on its east edge"
  }
  set groups {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $groups] && $low - [lindex $groups end 1] < $pin_reach} {
      lset groups end 1 [expr {max([lindex $groups end 1], $high)}]
    } else {
      lappend groups [list $low $high]
    }
  }
  set x0 [um [$box xMax]]
  set x1 [expr {min($core_x1, $x0 + $pin_reach)}]
  foreach group $groups {
    lassign $group low high
    set y0 [expr {max($core_y0, [um [$box yMin]] + $low - $pin_reach)}]
    set y1 [expr {min($core_y1, [um [$box yMin]] + $high + $pin_reach)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $pin_density
    puts [format "floorplan: pin window of %s at %.1f %.1f to %.1f %.1f, density %d%%" [$lane getName] $x0 $y0 $x1 $y1 $pin_density]
  }
}
