# Functional ECO on the routed chip: new logic cones, their placement, clocks and scan

source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set record [open $::env(ECO_RECORD) w]

proc um {dbu} { format %.2f [expr {double($dbu) / $::micron}] }

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 970 "ECO: the database has no instance $name" }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { utl::error FLW 971 "ECO: [$inst getName] has no pin $name" }
  return $iterm
}

proc signal_iterms {net} {
  lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

proc signal_iterms_of {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# Place of a pin: its own shapes' middle on a macro or pad, whose pins stand
# at its edges far from its middle, and the middle of its cell otherwise
proc pin_place {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list [$box xCenter] [$box yCenter]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A cell of an old cone: logic that synthesis, repair or the tree's data side put
# in, but no register, latch, clock gate, named cell of the RTL, macro or pad
proc in_cone {inst} {
  set master [$inst getMaster]
  if {![$master isCore] || [string match u_* [$inst getName]] || [string match clk* [$inst getName]]} {
    return 0
  }
  foreach term [$master getMTerms] {
    if {[$term getName] in {CLK GATE GATE_N}} { return 0 }
  }
  return 1
}

# Names that the record lists apart
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}

# Old cones
# Each changed endpoint is cut from its net, and the cells in front of it go
# where every load they have lies in the old cones or at a cut endpoint.
set cut {}
set cone {}
proc collect {net} {
  if {$net eq "NULL"} return
  set out [driver $net]
  if {$out eq ""} return
  set inst [$out getInst]
  if {[dict exists $::cone [$inst getName]] || ![in_cone $inst]} return
  dict set ::cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      collect [$iterm getNet]
    }
  }
}

set added_flops [lmap entry $eco_added_flops { lindex $entry 0 }]
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin_name source
  if {$name in $added_flops} continue
  set inst [find_inst $name]
  dict set cut "[$inst getName]/$pin_name" 1
  collect [[pin $inst $pin_name] getNet]
}
if {[llength $eco_removed_flops]} {
  utl::error FLW 972 "ECO: removing flops ([llength $eco_removed_flops]) is not supported; keep the RTL's registers"
}

# Nets of the start that the new cones take as they are keep their drivers
proc start_net {reference} {
  lassign [split $reference |] - net_name driver_name
  set net [$::block findNet $net_name]
  if {$net eq "NULL" || [driver $net] eq ""} {
    utl::error FLW 981 "ECO: the database has no driven net $net_name"
  }
  set inst [[driver $net] getInst]
  if {[string map {\\ {}} [$inst getName]] ne $driver_name} {
    utl::error FLW 982 "ECO: $net_name is driven by [$inst getName], not by $driver_name as in synthesis"
  }
  return $net
}
set reused_nets {}
foreach reference [concat {*}[lmap cell $eco_cells { lindex $cell 2 }] [lmap endpoint $eco_endpoints { lindex $endpoint 2 }]] {
  if {![string match @NET|* $reference]} continue
  set net [start_net $reference]
  dict set reused_nets [$net getName] 1
  dict unset cone [[[driver $net] getInst] getName]
}

set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [signal_iterms [$iterm getNet]] {
        set load_inst [$load getInst]
        set load_name [$load_inst getName]
        if {$load eq $iterm || [dict exists $cone $load_name]} continue
        if {[dict exists $cut "$load_name/[[$load getMTerm] getName]"]} continue
        if {[[$load_inst getMaster] getName] eq "sg13g2_antennanp"} continue
        dict unset cone $name
        set changed 1
        break
      }
      if {$changed} break
    }
  }
}

# Cut the endpoints, then take out the old cones with the diodes on their nets
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin_name
  if {$name in $added_flops} continue
  set iterm [pin [find_inst $name] $pin_name]
  touch [$iterm getNet]
  $iterm disconnect
}
set removed_cells {}
set removed_diodes 0
dict for {name inst} $cone {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    touch $net
  }
}
dict for {name inst} $cone {
  lappend removed_cells "$name [[$inst getMaster] getName] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
  odb::dbInst_destroy $inst
}
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [driver $net] ne ""} continue
  foreach iterm [signal_iterms $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      odb::dbInst_destroy $inst
      incr removed_diodes
    }
  }
  if {![llength [signal_iterms $net]] && ![llength [$net getBTerms]]} {
    dict unset touched_nets $net_name
    odb::dbNet_destroy $net
  }
}
utl::info FLW 973 "ECO: [llength $removed_cells] cells of old cones and $removed_diodes diodes removed"

# New flops, as scan flops like every flop of the top
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_insts {}
foreach entry $eco_added_flops {
  lassign $entry name master
  if {![dict exists $scan_twin $master]} { utl::error FLW 974 "ECO: $master has no scan twin" }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] [string map {[ \\[ ] \\]} $name]]
  dict set new_insts [$inst getName] $inst
}

# New cones
# A name with @ is an existing pin's net, or a constant, which gets a tie cell of
# its own beside its load.
set ties 0
proc source_net {reference} {
  if {![string match @* $reference]} {
    set net [$::block findNet $reference]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $reference] }
    return $net
  }
  if {[string match @NET|* $reference]} {
    set net [start_net $reference]
    touch $net
    return $net
  }
  set reference [string range $reference 1 end]
  if {$reference in {TIEHI TIELO}} {
    set master [expr {$reference eq "TIEHI" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $::block [$::db findMaster $master] "eco_tie_$::ties"]
    set net [odb::dbNet_create $::block "eco_tie_net_$::ties"]
    [$tie findITerm [expr {$reference eq "TIEHI" ? "L_HI" : "L_LO"}]] connect $net
    dict set ::new_insts [$tie getName] $tie
    incr ::ties
    return $net
  }
  set split [string last / $reference]
  set iterm [pin [find_inst [string range $reference 0 [expr {$split - 1}]]] [string range $reference [expr {$split + 1}] end]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_net_[string map {/ _ [ _ ] _ $ _} $reference]"]
    $iterm connect $net
  }
  touch $net
  return $net
}

set joined_loads {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set new_insts $name $inst
  foreach {pin_name reference} $connections {
    set net [source_net $reference]
    [pin $inst $pin_name] connect $net
    if {[string match @* $reference] && ![string match @TIE* $reference]} {
      dict lappend joined_loads [$net getName] [pin $inst $pin_name]
    }
  }
}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin_name reference
  [pin [find_inst $name] $pin_name] connect [source_net $reference]
}
utl::info FLW 975 "ECO: [llength $eco_cells] cells of new cones, [llength $eco_added_flops] flops, $ties ties"

# Places for the new cells
# Each new cell goes to the weighted median, in x and in y, of the places of
# the cells that it is wired to, found in a few rounds, since new cells also
# lean on each other. The median is where the sum of the cell's wire lengths
# is least. The mean is not: one input from the far side of the lanes pulled
# gates of the packer's cones into the lanes, and legalisation left them in the
# channel between lanes 2 and 3, whose wires back to the packer crossed the
# tightest global-route area east of lane 2. An existing net
# pulls by its driver and by the endpoints that the ECO joined to it, not by
# its other loads. A register whose cone is replaced pulls four times as hard,
# by its input and by its output, so that a cone ends beside its register: the
# link's output flops stand at their pads, and the gates that hold their value
# must not load them from far away. A new flop's reset pulls nothing: it is
# joined below to the reset net of a flop nearby.
set endpoint_weight 4
set cut_insts {}
foreach key [dict keys $cut] {
  dict set cut_insts [string range $key 0 [expr {[string last / $key] - 1}]] 1
}
proc net_insts {net} {
  set insts {}
  foreach iterm [signal_iterms $net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $::cut_insts $name]} {
      lappend insts [list $inst $::endpoint_weight $iterm]
    } elseif {[$iterm isOutputSignal] || [dict exists $::new_insts $name]} {
      lappend insts [list $inst 1 $iterm]
    }
  }
  return $insts
}
# A gate that takes the output of the register whose cone it belongs to holds
# that register's value, and it stands beside the register
set place {}
set held {}
foreach cell $eco_cells {
  lassign $cell name master connections
  foreach {pin_name reference} $connections {
    if {![string match @*/Q $reference]} continue
    set register [find_inst [string range $reference 1 end-2]]
    if {[dict exists $cut_insts [$register getName]]} {
      set box [$register getBBox]
      dict set place $name [list [$box xCenter] [$box yCenter]]
      dict set held $name 1
    }
  }
}
# Middle of the interval of values below and above which lies at most half
# of the weight: a list of {value weight}
proc weighted_median {entries} {
  set total 0
  foreach entry $entries { incr total [lindex $entry 1] }
  set below 0
  set low {}
  set high {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry value weight
    if {$low eq "" && 2 * ($below + $weight) >= $total} { set low $value }
    if {$high eq "" && 2 * ($below + $weight) > $total} { set high $value }
    incr below $weight
  }
  expr {($low + $high) / 2}
}

foreach round {1 2 3 4 5 6 7 8} {
  dict for {name inst} $new_insts {
    if {[dict exists $held $name]} continue
    set xs {}
    set ys {}
    foreach iterm [signal_iterms_of $inst] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} continue
      foreach entry [net_insts [$iterm getNet]] {
        lassign $entry other weight other_iterm
        if {$other eq $inst} continue
        set other_name [$other getName]
        if {[dict exists $new_insts $other_name]} {
          if {![dict exists $place $other_name]} continue
          lassign [dict get $place $other_name] x y
        } else {
          lassign [pin_place $other_iterm] x y
        }
        lappend xs [list $x $weight]
        lappend ys [list $y $weight]
      }
    }
    if {[llength $xs]} {
      dict set place $name [list [weighted_median $xs] [weighted_median $ys]]
    }
  }
}

# Room for the new cells
# Fillers stand beside every cell, so those within a few microns of a new
# cell's place are taken out; the cells of the start stay locked while the new
# ones are legalised, and the gaps are filled again at the end.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fillers {}
set fillers_by_row {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict lappend fillers_by_row [[$inst getBBox] yMin] $inst
  }
}
proc clear_fillers {x y width} {
  set reach [expr {round(4.0 * $::micron) + $width}]
  dict for {row_y insts} $::fillers_by_row {
    if {$row_y < $y - 2 * $::row_height || $row_y > $y + $::row_height} continue
    set kept {}
    foreach inst $insts {
      set box [$inst getBBox]
      if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach} {
        lappend ::removed_fillers [$inst getName]
        odb::dbInst_destroy $inst
      } else {
        lappend kept $inst
      }
    }
    dict set ::fillers_by_row $row_y $kept
  }
}

proc legalise {insts} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set core [$block getCoreArea]
dict for {name inst} $new_insts {
  if {[dict exists $place $name]} {
    lassign [dict get $place $name] x y
  } else {
    set x [$core xCenter]
    set y [$core yCenter]
    utl::warn FLW 976 "ECO: $name has no placed neighbour"
  }
  set width [[$inst getMaster] getWidth]
  clear_fillers $x $y $width
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
legalise [dict values $new_insts]

# Loads of a net of the tree, of any kind
proc clock_loads_any {net} {
  llength [lmap iterm [signal_iterms $net] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
}

proc distance {inst other} {
  set a [$inst getBBox]
  set b [$other getBBox]
  expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}
}

# Isolation
# A net of the start that new gates far from its driver now load gets a
# buffer beside its driver for them, so that its own loads keep their timing:
# a small gate of the strip read select drove two new gates half a
# millimetre away and its path missed setup by 0.19 ns in the flat timing.
# A new load near one of the net's own loads only adds a short branch to
# wires that are there, and takes no buffer: a lane's output net, whose pin
# stands at the lane's east edge and whose loads are at the packer, would
# otherwise get a second wire from the pin to the packer.
set isolation_reach [expr {round(60 * $micron)}]
set isolation_buffers {}
proc pin_distance {iterm other} {
  lassign [pin_place $iterm] x y
  lassign [pin_place $other] other_x other_y
  expr {abs($x - $other_x) + abs($y - $other_y)}
}
dict for {net_name loads} $joined_loads {
  set net [$block findNet $net_name]
  set out [driver $net]
  if {$out eq ""} continue
  set source [$out getInst]
  if {[dict exists $new_insts [$source getName]]} continue
  set own_loads [lmap iterm [signal_iterms $net] {
    expr {$iterm eq $out || [lsearch -exact $loads $iterm] >= 0 ? [continue] : $iterm}
  }]
  set far {}
  foreach load $loads {
    if {[pin_distance $out $load] <= $isolation_reach} continue
    set near 0
    foreach own $own_loads {
      if {[pin_distance $own $load] <= $isolation_reach} { set near 1; break }
    }
    if {!$near} { lappend far $load }
  }
  if {![llength $far]} continue
  set number [llength $isolation_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco_isolate_$number"]
  set isolated [odb::dbNet_create $block "eco_isolate_net_$number"]
  [pin $buffer A] connect $net
  [pin $buffer X] connect $isolated
  foreach load $far {
    $load disconnect
    $load connect $isolated
  }
  lassign [pin_place $out] x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set new_insts [$buffer getName] $buffer
  lappend isolation_buffers $buffer
  puts $record "isolation: [$buffer getName] on $net_name for [llength $far] far loads"
}

# Flops whose output reaches a pad's input through buffers and inverters only
proc pad_flops {} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isPad]} continue
    foreach iterm [signal_iterms_of $inst] {
      if {[$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      for {set depth 0} {$depth < 64} {incr depth} {
        set out [driver $net]
        if {$out eq ""} break
        set source [$out getInst]
        if {[$source findITerm SCD] ne "NULL"} {
          dict set flops [$source getName] 1
          break
        }
        set inputs [lmap input [signal_iterms_of $source] {
          expr {[$input isOutputSignal] ? [continue] : $input}
        }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
      }
    }
  }
  return $flops
}
set pad_flops [pad_flops]

# Clock
# A new flop joins the nearest leaf net of its own clock that has room under
# the leaves' fanout of 8, clocks nothing but flops and clocks no flop that
# drives an output pad: four CRC flops on the leaf of the link's output flops
# delayed it and took 0.11 ns off lnk_d's output budget. Where none has room, a
# new leaf buffer of the same cell hangs on the parent net of the nearest leaf
# whose parent has room under the same fanout, unless the parent is on the
# way to the lnk_fclk pad, which the new flops must not load.
set leaf_fanout 8
proc fclk_nets {} {
  set nets {}
  set port [$::block findBTerm lnk_fclk]
  set front {}
  foreach iterm [[$port getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm c2p]
    if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} { lappend front [$core_pin getNet] }
  }
  while {[llength $front]} {
    set front [lassign $front net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    set out [driver $net]
    if {$out eq "" || [string match sg13g2_IOPad* [[[$out getInst] getMaster] getName]]} continue
    foreach iterm [signal_iterms_of [$out getInst]] {
      if {![$iterm isOutputSignal]} { lappend front [$iterm getNet] }
    }
  }
  return $nets
}
set fclk [fclk_nets]

proc clock_loads {net} {
  set count 0
  foreach iterm [signal_iterms $net] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm SCD] eq "NULL"} { return -1 }
    incr count
  }
  return $count
}

set leaf_buffers {}
set joined_nets {}
foreach entry $eco_clock_siblings {
  lassign $entry name siblings
  set flop [find_inst $name]
  set best ""
  set best_distance 1e18
  set nearest_leaf ""
  set nearest_distance 1e18
  set room_distance 1e18
  set leaves [concat $leaf_buffers [lmap sibling $siblings { [pin [find_inst $sibling] CLK] getNet }]]
  foreach net [lsort -unique $leaves] {
    set out [driver $net]
    if {$out eq "" || [dict exists $fclk [$net getName]]} continue
    set loads [clock_loads $net]
    if {$loads < 0} continue
    set gap [distance $flop [$out getInst]]
    if {$gap < $nearest_distance} {
      set nearest_distance $gap
    }
    set input [[$out getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [clock_loads_any [$input getNet]] < $leaf_fanout
        && ![dict exists $fclk [[$input getNet] getName]] && $gap < $room_distance} {
      set nearest_leaf $net
      set room_distance $gap
    }
    set pad_leaf 0
    foreach iterm [signal_iterms $net] {
      if {[dict exists $pad_flops [[$iterm getInst] getName]]} { set pad_leaf 1 }
    }
    if {$loads < $leaf_fanout && !$pad_leaf && $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "" || $best_distance > 4 * $nearest_distance + round(50 * $micron)} {
    if {$nearest_leaf eq ""} {
      utl::error FLW 977 "ECO: no leaf of the clock of $name whose parent has room and feeds no lnk_fclk pad"
    }
    set parent_buffer [[driver $nearest_leaf] getInst]
    set parent [[pin $parent_buffer A] getNet]
    if {[dict exists $fclk [$parent getName]]} {
      utl::error FLW 978 "ECO: the only branch for $name feeds the lnk_fclk pad"
    }
    set number [llength $leaf_buffers]
    set buffer [odb::dbInst_create $block [$parent_buffer getMaster] "eco_clkbuf_$number"]
    set best [odb::dbNet_create $block "eco_clknet_$number"]
    [pin $buffer A] connect $parent
    [pin $buffer X] connect $best
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    dict set new_insts [$buffer getName] $buffer
    lappend leaf_buffers $best
    touch $parent
    dict set joined_nets [$parent getName] "parent of a new leaf buffer"
    puts $record "clock: new leaf buffer [$buffer getName] ([[$buffer getMaster] getName]) on [$parent getName]"
  } else {
    dict set joined_nets [$best getName] "leaf joined by a new flop"
  }
  [pin $flop CLK] connect $best
  touch $best
  puts $record "clock: $name on [$best getName]"
}

# Reset
# A new flop takes the reset of the nearest flop that synthesis put on the same
# reset net, from the tree that layout built for it, not from that tree's root.
foreach entry $eco_reset_siblings {
  lassign $entry name siblings
  set flop [find_inst $name]
  set nearest ""
  set nearest_distance 1e18
  foreach sibling $siblings {
    set other [find_inst $sibling]
    set gap [distance $flop $other]
    if {$gap < $nearest_distance} {
      set nearest $other
      set nearest_distance $gap
    }
  }
  if {$nearest eq ""} continue
  set reset [[pin $nearest RESET_B] getNet]
  set reset_pin [pin $flop RESET_B]
  touch [$reset_pin getNet]
  $reset_pin disconnect
  $reset_pin connect $reset
  touch $reset
  puts $record "reset: [$flop getName] on [$reset getName], as [$nearest getName]"
}

# Scan
# Each new flop goes into the chain just ahead of the nearest flop of its own
# clock branch, so that no lockup latch is needed, and never between the two
# stages of a synchroniser. Nor does it take its scan input from a flop that
# drives an output pad, through buffers or not: a branch on that net loads the
# pad's path, and one such branch 200 um long took 0.19 ns off lnk_d's output
# budget. The chain report names the cells as the database does, brackets
# escaped, so its lines are split at the first space and not read as lists.
set chain_file $::env(ECO_START_CHAINS)
set chains {}
set chain_of {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
  set gap [string first " " $line]
  set chain [string range $line 0 [expr {$gap - 1}]]
  set name [string range $line [expr {$gap + 1}] end]
  dict lappend chains $chain $name
  dict set chain_of $name $chain
}
close $channel


set scan_links {}
foreach entry $eco_clock_siblings {
  lassign $entry name siblings
  set flop [find_inst $name]
  set name [$flop getName]
  set next ""
  set next_distance 1e18
  foreach sibling $siblings {
    set sibling [[find_inst $sibling] getName]
    if {[string match *stage2* $sibling] || ![dict exists $chain_of $sibling]} continue
    set before [driver [[pin [find_inst $sibling] SCD] getNet]]
    if {$before ne "" && [dict exists $pad_flops [[$before getInst] getName]]} continue
    set gap [distance $flop [find_inst $sibling]]
    if {$gap < $next_distance} {
      set next $sibling
      set next_distance $gap
    }
  }
  if {$next eq ""} { utl::error FLW 979 "ECO: no chain position for $name" }
  set next_inst [find_inst $next]
  set scan_in [pin $next_inst SCD]
  set link [$scan_in getNet]
  $scan_in disconnect
  [pin $flop SCD] connect $link
  [pin $flop SCE] connect [[pin $next_inst SCE] getNet]
  set q [[pin $flop Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block "[string map {[ _ ] _ \\ {} $ _} $name]_scan_q"]
    [pin $flop Q] connect $q
  }
  $scan_in connect $q
  touch $link
  touch $q
  dict set scan_links [$link getName] "scan link into $next, split by $name"

  set chain [dict get $chain_of $next]
  set order [dict get $chains $chain]
  set position [lsearch -exact $order $next]
  dict set chains $chain [linsert $order $position $name]
  dict set chain_of $name $chain
  puts $record "scan: $name in chain $chain ahead of $next"
}

set report [open $::env(ECO_CHAINS) w]
dict for {chain order} $chains {
  foreach name $order { puts $report "$chain $name" }
  puts $record "scan: chain $chain has [llength $order] top flops"
}
close $report

# Spare cells for later metal-only fixes
# Clusters of gates with their inputs tied low and their outputs open, in the
# three areas of the top's logic: the strip channel, the channel west of the
# lanes and the band north of the strip block by the packer and the link. No
# spare flop is added, since it would stand outside the chains.
set strips {}
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_2048x64_* $master]} { lappend strips [$inst getBBox] }
  if {$master eq "wic_lane"} { lappend lanes [$inst getBBox] }
}
proc extent {boxes} {
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  list $x0 $y0 $x1 $y1
}
lassign [extent $strips] strip_x0 strip_y0 strip_x1 strip_y1
lassign [extent $lanes] lane_x0 lane_y0 lane_x1 lane_y1
set lower_top -1e18
set upper_bottom 1e18
set strip_middle [expr {($strip_y0 + $strip_y1) / 2}]
foreach box $strips {
  if {[$box yMax] < $strip_middle + 1} { set lower_top [expr {max($lower_top, [$box yMax])}] }
  if {[$box yMin] > $strip_middle - 1} { set upper_bottom [expr {min($upper_bottom, [$box yMin])}] }
}
set halo [expr {round(40.0 * $micron)}]
set north_y [expr {($strip_y1 + $halo + [$core yMax]) / 2}]
set areas [list \
  strip [list $strip_x0 [expr {($lower_top + $upper_bottom) / 2}] $strip_x1 [expr {($lower_top + $upper_bottom) / 2}]] \
  west  [list [expr {($strip_x1 + $halo + $lane_x0) / 2}] $lane_y0 [expr {($strip_x1 + $halo + $lane_x0) / 2}] $lane_y1] \
  north [list [expr {$strip_x0 + ($strip_x1 - $strip_x0) / 4}] $north_y $lane_x1 $north_y]]
set clusters 4
set spare_kinds {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_buf_1}
set spares {}
foreach {area line} $areas {
  lassign $line x0 y0 x1 y1
  for {set k 0} {$k < $clusters} {incr k} {
    set x [expr {round($x0 + ($x1 - $x0) * ($k + 0.5) / $clusters)}]
    set y [expr {round($y0 + ($y1 - $y0) * ($k + 0.5) / $clusters)}]
    set prefix "spare_${area}_$k"
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}_tie"]
    set low [odb::dbNet_create $block "${prefix}_low"]
    [pin $tie L_LO] connect $low
    set cells [list $tie]
    set index 0
    foreach kind $spare_kinds {
      set cell [odb::dbInst_create $block [$db findMaster $kind] "${prefix}_[string range $kind 7 end]_$index"]
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { $iterm connect $low }
      }
      lappend cells $cell
      dict incr spare_count $kind
      incr index
    }
    foreach cell $cells {
      clear_fillers $x $y [[$cell getMaster] getWidth]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend spares $cell
    }
  }
}
foreach cell $spares { $cell setDoNotTouch 1 }

# Leaf buffers and spares to legal places, then the supplies
legalise [concat $spares $isolation_buffers [lmap net $leaf_buffers { [driver $net] getInst }]]
global_connect

# Record
dict for {name inst} $new_insts {
  puts $record "added: $name [[$inst getMaster] getName] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
}
foreach line $removed_cells { puts $record "removed: $line" }
foreach name $removed_fillers { puts $record "filler removed: $name" }
foreach cell $spares { puts $record "spare: [$cell getName] [[$cell getMaster] getName] [um [lindex [$cell getLocation] 0]] [um [lindex [$cell getLocation] 1]]" }
dict for {kind count} $spare_count { puts $record "spares: $kind $count" }
dict for {name reason} $joined_nets { puts $record "clock net: $name ($reason)" }
dict for {name reason} $scan_links { puts $record "scan link: $name ($reason)" }
foreach name [lsort [dict keys $touched_nets]] { puts $record "touched net: $name" }
close $record

utl::info FLW 980 "ECO: [dict size $new_insts] new cells and [llength $spares] spare cells placed, [llength $removed_fillers] fillers taken out, [dict size $touched_nets] nets touched"

