# Scan segments stitched by location: scan_in[k] through a quarter of the scan flops to
# scan_out[k], with a lockup latch wherever a segment passes to another clock branch

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set segments $::env(LANE_SCAN_SEGMENTS)
set band [expr {round(7.56 * $micron)}]

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Serpentine through bands of two rows, northwards or southwards
proc scan_serpentine {flops band northwards} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    if {!$northwards} {
      set row [expr {-$row}]
    }
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $across $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Scan flops by clock branch, the net on their clock pin before the tree
set branches {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 920 "scan flop [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  dict lappend branches [$clock getName] [list $inst [$box xCenter] [$box yCenter]]
}
if {![dict size $branches]} {
  utl::error FLW 921 "no scan flops to stitch"
}

# The segments take the branches in order of their centre along x, each segment up to its
# share of the flops, so that a branch is split only where a segment fills up. A segment
# runs its branches in turn, alternately northwards and southwards.
set total 0
set centred {}
dict for {clock flops} $branches {
  set sum 0
  foreach flop $flops {
    incr sum [lindex $flop 1]
  }
  lappend centred [list $clock [expr {double($sum) / [llength $flops]}]]
  incr total [llength $flops]
}
set chains [lrepeat $segments {}]
set turns [lrepeat $segments 0]
set k 0
set filled 0
foreach item [lsort -real -index 1 [lsort -index 0 $centred]] {
  set clock [lindex $item 0]
  set flops [lsort -integer -index 1 [dict get $branches $clock]]
  while {[llength $flops]} {
    set share [expr {($k + 1) * $total / $segments - $k * $total / $segments}]
    set room [expr {$share - $filled}]
    set part [lrange $flops 0 [expr {$room - 1}]]
    set flops [lrange $flops $room end]
    set turn [lindex $turns $k]
    lset chains $k [concat [lindex $chains $k] \
      [list [list $clock [scan_serpentine $part $band [expr {$turn % 2 == 0}]]]]]
    lset turns $k [incr turn]
    incr filled [llength $part]
    if {$filled == $share && $k < $segments - 1} {
      incr k
      set filled 0
    }
  }
}

set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups 0
for {set k 0} {$k < $segments} {incr k} {
  set input_port [$block findBTerm "scan_in\[$k\]"]
  set output_port [$block findBTerm "scan_out\[$k\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    utl::error FLW 922 "scan_in\[$k\] or scan_out\[$k\] is missing"
  }
  set data [$input_port getNet]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $block "scan_in\[$k\]"]
    $input_port connect $data
  }

  set length 0
  set previous ""
  foreach part [lindex $chains $k] {
    lassign $part clock flops

    # Lockup latch: open while the launching branch's clock is low, so the next branch
    # takes the bit half a cycle late however its clock is skewed
    if {$previous ne ""} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${k}_$lockups"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${k}_$lockups"]
      set high [odb::dbNet_create $block "scan_lockup_high_${k}_$lockups"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $data
      set data [odb::dbNet_create $block "scan_lockup_q_${k}_$lockups"]
      [$latch findITerm Q] connect $data
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous getLocation]
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }

    foreach flop $flops {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $data
      set data [scan_net $block [$inst findITerm Q] "[$inst getName]_scan_q"]
      set previous $inst
      puts $report "$k [$inst getName]"
      incr length
    }
  }

  # The RTL ties the scan outputs low until this point: drop the tie
  set tied [$output_port getNet]
  if {$tied ne "NULL"} {
    $output_port disconnect
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $output_port connect $data
  utl::info FLW 923 "scan segment $k: $length flops"
}
close $report

# Tie cells left driving nothing
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 924 "$lockups lockup latches between clock branches"

# The new latches and ties on the supplies
global_connect
