# Scan chains stitched by location
#
# Chain k runs from the scan_in[k] pad through segment k of every lane, as
# the RTL joins them, and then through a quarter of the top's scan flops to
# the scan_out[k] pad.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chain_count $::env(CHIP_SCAN_CHAINS)
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# The net that a clock pin hangs on, followed back through buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_*buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc inverted {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The core-side pin of an output pad
proc pad_input {block port_name} {
  set port [$block findBTerm $port_name]
  foreach iterm [[$port getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm c2p]
    if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
      return $core_pin
    }
  }
  utl::error FLW 946 "no pad joins $port_name to the core"
}

# The lane output that drives a net, followed back through buffers and
# inverter pairs that placement may have added
proc lane_output {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "wic_lane"} {
      return [expr {$inversions % 2 ? "" : $driver}]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_*buf_* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc output_net {block inst name} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Serpentine through bands of two rows
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# The clock pad behind a clock net: through buffers, inverters, the clock
# muxes' functional input and clock gates
proc clock_domain {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [$net getName] }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [[[$driver findITerm pad] getNet] getName]
    }
    set next ""
    foreach pin {A0 A CLK} {
      if {[$driver findITerm $pin] ne "NULL"} { set next $pin; break }
    }
    if {$next eq ""} { return [$net getName] }
    set net [[$driver findITerm $next] getNet]
  }
  return ""
}

# Scan flops by clock branch, and the branches by domain
set branches {}
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq "NULL"} {
    utl::error FLW 941 "scan flop [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  if {![dict exists $branches [$clock getName]]} {
    dict lappend domains [clock_domain $clock] [$clock getName]
  }
  dict lappend branches [$clock getName] [list $inst [$box xCenter] [$box yCenter]]
}

# A synchroniser's first stage (stage1 in the wrappers) is followed by its
# second stage in the chain, so that its output feeds nothing but that flop.
# Synthesis may leave a buffer between the stages, which the chain passes.
proc second_stage {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D"} { return $load }
      if {[string match sg13g2_*buf_* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  utl::error FLW 942 "synchroniser stage [$inst getName] feeds no flop"
}

# Units of a branch, in serpentine order
proc branch_units {clock flops band} {
  set seconds {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {[string match *stage1* [$inst getName]]} {
      lappend seconds [[second_stage $inst] getName]
    }
  }
  set units {}
  foreach flop [serpentine $flops $band] {
    set inst [lindex $flop 0]
    if {[lsearch -exact $seconds [$inst getName]] >= 0} continue
    if {[string match *stage1* [$inst getName]]} {
      lappend units [list $clock [list $inst [second_stage $inst]]]
    } else {
      lappend units [list $clock [list $inst]]
    }
  }
  return $units
}

# Units in chain order
# A chain link between two clock domains is a path between their clocks in
# functional mode too, since the scan input's checks do not depend on the
# enable. So every link between domains goes to or from the lanes' domain
# (sys_clk), whose crossings the constraints bound already: each other
# domain is followed by a share of the lanes' domain.
set lane_inst ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wic_lane"} { set lane_inst $inst; break }
}
set hub [clock_domain [clock_root [[$lane_inst findITerm clk] getNet]]]
set total 0
dict for {clock flops} $branches { incr total [llength $flops] }

set hub_units {}
foreach clock [dict get $domains $hub] {
  lappend hub_units {*}[branch_units $clock [dict get $branches $clock] $band]
}
set units {}
set position 0
foreach domain [lsort [dict keys $domains]] {
  if {$domain eq $hub} continue
  foreach clock [dict get $domains $domain] {
    foreach unit [branch_units $clock [dict get $branches $clock] $band] {
      lappend units $unit
      incr position [llength [lindex $unit 1]]
    }
  }
  # Fill up to the next chain's start, with at least one unit
  set boundary $total
  for {set k 1} {$k < $chain_count} {incr k} {
    if {$k * $total / $chain_count > $position} { set boundary [expr {$k * $total / $chain_count}]; break }
  }
  set filled 0
  while {[llength $hub_units] && (!$filled || $position < $boundary)} {
    set hub_units [lassign $hub_units unit]
    lappend units $unit
    incr position [llength [lindex $unit 1]]
    set filled 1
  }
}
lappend units {*}$hub_units

# Chains of equal length from the units, in order
set total 0
foreach unit $units { incr total [llength [lindex $unit 1]] }
set chains [lrepeat $chain_count {}]
set k 0
set length 0
foreach unit $units {
  if {$k < $chain_count - 1 && $length >= ($k + 1) * $total / $chain_count} {
    incr k
  }
  lset chains $k [concat [lindex $chains $k] [list $unit]]
  incr length [llength [lindex $unit 1]]
}

# Hooks run inside a procedure, so what the procedures below share is global
set ::scan_block $block
set ::scan_tie [$db findMaster sg13g2_tiehi]
set ::scan_latch [$db findMaster sg13g2_dllrq_1]
set ::scan_lockups 0
set ::scan_and [$db findMaster sg13g2_and2_1]

# The core side of the scan_en pad
set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set core_pin [[$iterm getInst] findITerm p2c]
  if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
    set scan_enable [$core_pin getNet]
  }
}
if {$scan_enable eq ""} {
  utl::error FLW 947 "no pad joins scan_en to the core"
}

# Lockup latch: open while the launching branch's clock is low, so the next
# rising branch takes the bit half a cycle late however the two are skewed.
# From or to the inverted branch the bit already has half a cycle.
proc lockup {data source_clock place} {
  set block $::scan_block
  set number $::scan_lockups
  set latch [odb::dbInst_create $block $::scan_latch "scan_lockup_$number"]
  set tie [odb::dbInst_create $block $::scan_tie "scan_lockup_tie_$number"]
  set high [odb::dbNet_create $block "scan_lockup_high_$number"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect $source_clock
  [$latch findITerm D] connect $data
  set out [odb::dbNet_create $block "scan_lockup_q_$number"]
  [$latch findITerm Q] connect $out
  foreach cell [list $latch $tie] {
    $cell setLocation {*}[$place getLocation]
    $cell setPlacementStatus PLACED
  }
  incr ::scan_lockups
  return $out
}

proc needs_lockup {from to} {
  expr {$from ne "" && [$from getName] ne [$to getName] && ![inverted $from] && ![inverted $to]}
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  # The RTL joins scan_in[k] to the first lane's segment k, the segments to
  # each other and the last one to the scan_out[k] pad. The top's flops go
  # between the last segment and the pad, so that no lane input differs from
  # the RTL and the equivalence checks compare the lanes' pins as written.
  set pad_pin [pad_input $block "scan_out\[$k\]"]
  set data [$pad_pin getNet]
  set lane_output [lane_output $data]
  if {$lane_output eq ""} {
    utl::error FLW 943 "scan_out\[$k\] is not driven by a lane"
  }
  set lane [$lane_output getInst]
  set previous_clock [clock_root [[$lane findITerm clk] getNet]]
  set previous ""
  set length 0
  foreach unit [lindex $chains $k] {
    lassign $unit clock flops
    set clock_net [$block findNet $clock]
    if {[needs_lockup $previous_clock $clock_net]} {
      set place [expr {$previous eq "" ? [lindex $flops 0] : $previous}]
      set data [lockup $data $previous_clock $place]
    }
    foreach inst $flops {
      [$inst findITerm SCD] connect $data
      set data [output_net $block $inst "[$inst getName]_scan_q"]
      puts $report "$k [$inst getName]"
      incr length
    }
    set previous_clock $clock_net
    set previous [lindex $flops end]
  }

  # The chain's last flop toggles in the functional mode too, and its pad
  # would drive the board's 10 pF with it, so the pad sees the bit only
  # while scan_en is high.
  set quiet [odb::dbInst_create $block $::scan_and "scan_out_enable_$k"]
  [$quiet findITerm A] connect $data
  [$quiet findITerm B] connect $scan_enable
  set data [odb::dbNet_create $block "scan_out_enabled_$k"]
  [$quiet findITerm X] connect $data
  $quiet setLocation {*}[[lindex $flops end] getLocation]
  $quiet setPlacementStatus PLACED

  $pad_pin disconnect
  $pad_pin connect $data
  utl::info FLW 944 "scan chain $k: the lanes' segments, then $length top flops"
}
close $report
utl::info FLW 945 "$::scan_lockups lockup latches between clock branches"

# Buffers and inverters left driving nothing once the lanes' inputs moved
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*buf_* $master]} {
      set out [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set out [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && ![llength [$out getBTerms]])} {
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# The new latches and ties on the supplies
global_connect
