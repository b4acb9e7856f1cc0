# Pad ring from the pad list

# Supplies of the pad cells
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Rows
# The ring sits inside the seal ring and the bond pads.
set pad_length $::env(CHIP_PAD_LENGTH)
set ring_offset [expr {$::env(CHIP_SEAL_OFFSET) + $::env(CHIP_BOND_PAD)}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# Pad list
# Each row gives position, signal, direction, cell, instance and lead.
set block [ord::get_db_block]
set sides {W {} N {} E {} S {}}
set supplies {}
set list_file [open $::env(CHIP_PAD_LIST)]
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign [split $line "\t"] position signal direction cell instance lead
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "pad ring: $instance ($position, $signal) is not in the netlist"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    error "pad ring: $instance is a [[$inst getMaster] getName], the pad list says $cell"
  }
  dict lappend sides [string index $position 0] [list [scan [string range $position 1 end] %d] $instance]
  if {$direction eq "supply"} {
    dict set supplies $instance $signal
  }
}
close $list_file

# Positions
# W and E count from south to north, N and S from west to east. The pads
# are spread evenly between the corners, on whole microns.
set die_size [ord::dbu_to_microns [[$block getDieArea] dx]]
set side_start [expr {$ring_offset + $pad_length}]
set side_length [expr {$die_size - 2 * $side_start}]
set pad_width [ord::dbu_to_microns [[[$block findInst [lindex [dict get $sides W] 0 1]] getMaster] getWidth]]
foreach {side row} {W IO_WEST N IO_NORTH E IO_EAST S IO_SOUTH} {
  set pads [lsort -integer -index 0 [dict get $sides $side]]
  set count [llength $pads]
  set pitch [expr {floor($side_length / $count)}]
  # Supply pads must not abut, so every slot keeps a filler beside its pad.
  if {$pitch < $pad_width + 1.0} {
    error "pad ring: $count pads do not fit the $side side ($side_length um)"
  }
  set first [expr {$side_start + round(($side_length - $count * $pitch) / 2.0)}]
  set index 0
  foreach pad $pads {
    lassign $pad number instance
    if {$number != $index + 1} {
      error "pad ring: $side side has no pad $side[format %02d [expr {$index + 1}]]"
    }
    set location [expr {$first + $index * $pitch + round(($pitch - $pad_width) / 2.0)}]
    place_pad -row $row -location $location $instance
    incr index
  }
}

# Corners, fillers and the pad rings' supply rails
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Bond pads, outside each pad cell
set bond_offset [expr {-1.0 * $::env(CHIP_BOND_PAD)}]
set pads {}
dict for {side entries} $sides {
  foreach entry $entries { lappend pads [lindex $entry 1] }
}
place_bondpad -bond bondpad_70x70 $pads -offset "5.0 $bond_offset"

# A signal pad's bond pad is on its port; a supply pad's goes on its supply
dict for {instance signal} $supplies {
  add_global_connection -net $signal -inst_pattern "^IO_BOND_$instance\$" -pin_pattern {^pad$}
}
global_connect
dict for {instance signal} $supplies {
  set bond [$block findInst IO_BOND_$instance]
  if {$bond eq "NULL" || [[$bond findITerm pad] getNet] eq "NULL" || [[[$bond findITerm pad] getNet] getName] ne $signal} {
    error "pad ring: the bond pad of $instance is not on $signal"
  }
}

# Signal ports on Metal5 of their bond pads
# place_bondpad draws each port on the bond pad's top layer, TopMetal2. The pad is
# one pin from Metal2 up, joined by its own vias, so we draw a signal port on its
# Metal5 instead and keep every shape of a signal net on the signal layers. The
# bond wire still lands on the pad's TopMetal2.
set port_layer [[ord::get_db_tech] findLayer Metal5]
dict for {side entries} $sides {
  foreach entry $entries {
    set instance [lindex $entry 1]
    if {[dict exists $supplies $instance]} continue
    set net [[[$block findInst IO_BOND_$instance] findITerm pad] getNet]
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || [llength [[lindex $bterms 0] getBPins]] != 1} {
      error "pad ring: the bond pad of $instance is not one port pin"
    }
    set bterm [lindex $bterms 0]
    set old_pin [lindex [$bterm getBPins] 0]
    set box [$old_pin getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $old_pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $port_layer {*}$corners
    $pin setPlacementStatus FIRM
  }
}

remove_io_rows
