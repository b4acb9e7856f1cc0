# Checks of the placed lane: constraints that match nothing and unconstrained endpoints in
# one mode (LANE_CHECK_SDC), and with LANE_CHECK_LAYOUT the tile SRAM's legality and the
# supplies. Each miss prints a "check:" line and the run exits non-zero. A copy of the placed
# lane with the SRAM moved off the grid into the rows and its VDDARRAY! pin cut, read with a
# false path from a port that does not exist, failed these checks, and constraints without
# port delays failed on 1,272 unconstrained endpoints.

set failures 0
proc check_fail {text} {
  puts "check: FAIL $text"
  incr ::failures
}

# Queries that find nothing, caught as the constraints are read
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::check_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [check_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

define_corners slow fast
foreach lib $env(LANE_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $env(LANE_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $env(LANE_ODB)
source $env(PLATFORM_DIR)/setRC.tcl

# Constraints of one mode
set sdc $env(LANE_CHECK_SDC)
read_sdc $sdc
foreach miss $::unmatched {
  check_fail "$sdc: $miss matches nothing"
}
set report $env(LANE_REPORTS)/check_setup_[file rootname [file tail $sdc]].txt
check_setup -verbose > $report
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[string match Warning:* $line]} {
    check_fail "$sdc: [string range $line 9 end]"
  }
}
close $channel
if {![file size $report] && ![llength $::unmatched]} {
  puts "check: $sdc: every name matches, every endpoint is constrained"
}

if {!$env(LANE_CHECK_LAYOUT)} {
  exit [expr {$failures ? 1 : 0}]
}

# Tile SRAM: one, fixed, inside the core, on the manufacturing grid, no cell in its halo
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [expr {round(0.005 * $micron)}]
set halo [expr {round(40 * $micron)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 1 || [[[lindex $macros 0] getMaster] getName] ne $env(LANE_SRAM)} {
  check_fail "the lane holds [llength $macros] macros, not one $env(LANE_SRAM)"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    check_fail "$name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail "$name leaves the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    check_fail "$name is off the manufacturing grid at ($x, $y)"
  }
  foreach other $macros {
    if {$other ne $macro && [[[$other getBBox] getBox] overlaps [$box getBox]]} {
      check_fail "$name overlaps [$other getName]"
    }
  }
  set keepout [odb::Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set inside 0
  foreach inst [$block getInsts] {
    if {$inst ne $macro && ![[$inst getMaster] isBlock] && [[[$inst getBBox] getBox] overlaps $keepout]} {
      incr inside
    }
  }
  if {$inside} {
    check_fail "$inside cells lie within 40 um of $name"
  }
}

# Supplies: every supply pin on its net, and each net one connected grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 5} {
        check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    check_fail "the $net grid is not one connected whole: $result"
  }
}
if {!$floating} {
  puts "check: every supply pin is on its net, and VDD and VSS each form one grid"
}

if {[catch {check_placement -verbose} result]} {
  check_fail "placement: $result"
} else {
  puts "check: placement is legal"
}
puts "check: $failures failures"
exit [expr {$failures ? 1 : 0}]
