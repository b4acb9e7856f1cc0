# Die outline and bond pads of the routed chip, as LEF for the package drawing

read_db $::env(DIE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# Bond pads are the cover cells that carry a pin; each pad's top metal is its pin
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "COVER" || [llength [$master getMTerms]] != 1} continue
  set iterm [lindex [$inst getITerms] 0]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    puts "die: bond pad [$inst getName] is not connected"
    exit 1
  }

  set top ""
  set level -1
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
        set level [$layer getRoutingLevel]
        set top $layer
      }
    }
  }
  if {$top eq ""} {
    puts "die: bond pad [$inst getName] has no metal"
    exit 1
  }

  set box [$inst getBBox]
  dict lappend pads [$net getName] [list [$top getName] \
    [um [expr {[$box xMin] - [$die xMin]}]] [um [expr {[$box yMin] - [$die yMin]}]] \
    [um [expr {[$box xMax] - [$die xMin]}]] [um [expr {[$box yMax] - [$die yMin]}]]]
}
if {![dict size $pads]} {
  puts "die: no bond pads in [$block getName]"
  exit 1
}

set fd [open $::env(DIE_LEF) w]
puts $fd "# [$block getName]: die outline and bond pads, written by scripts/die_lef.tcl from $::env(DIE_SOURCE), run $::env(DIE_RUN)"
puts $fd "VERSION 5.8 ;"
puts $fd "BUSBITCHARS \"\[\]\" ;"
puts $fd "DIVIDERCHAR \"/\" ;"
puts $fd ""
puts $fd "MACRO [$block getName]"
puts $fd "  CLASS BLOCK ;"
puts $fd "  ORIGIN 0 0 ;"
puts $fd "  FOREIGN [$block getName] 0 0 ;"
puts $fd "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $fd "  SYMMETRY X Y ;"

# Signals take the direction of their port, supplies their net's use
set count 0
foreach name [lsort -dictionary [dict keys $pads]] {
  set net [$block findNet $name]
  set use [$net getSigType]
  set direction INOUT
  if {$use eq "SIGNAL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      puts "die: net $name has [llength $bterms] ports"
      exit 1
    }
    set direction [[lindex $bterms 0] getIoType]
  }
  puts $fd "  PIN $name"
  puts $fd "    DIRECTION $direction ;"
  puts $fd "    USE $use ;"
  foreach shape [lsort -real -index 2 [lsort -real -index 1 [dict get $pads $name]]] {
    lassign $shape layer x0 y0 x1 y1
    puts $fd "    PORT"
    puts $fd "      LAYER $layer ;"
    puts $fd "        RECT $x0 $y0 $x1 $y1 ;"
    puts $fd "    END"
    incr count
  }
  puts $fd "  END $name"
}
puts $fd "END [$block getName]"
puts $fd ""
puts $fd "END LIBRARY"
close $fd

puts "die: [um [$die dx]] x [um [$die dy]] um, $count bond pads on [dict size $pads] pins"
