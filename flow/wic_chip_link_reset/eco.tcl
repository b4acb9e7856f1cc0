# Synchronous link reset on release 1.1's routed chip: rewire, route
#
# LR_DATA names the net that the soft link reset synchroniser's first stage
# samples, LR_RESET the net that both its stages take as their reset. The
# stage's default is the one that the candidates' comparison chose; the other
# settings run for that comparison only.

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(CHIP_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LR_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CHIP_FLOW_DIR)/fastroute.tcl

# Every mode at both corners, as the layout was closed
set ::clock_tree_built 1
read_sdc -mode func $::env(CHIP_SDC)
read_sdc -mode shift $::env(CHIP_SHIFT_SDC)
read_sdc -mode capture $::env(CHIP_CAPTURE_SDC)
foreach mode {shift capture} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(CHIP_LIBS_SLOW)
  define_scene ${mode}_fast -mode $mode -liberty $::env(CHIP_LIBS_FAST)
}
set_mode func

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set record [open $::env(LR_RECORD) w]
puts $record "candidate: data $::env(LR_DATA), reset $::env(LR_RESET)"

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 990 "ECO: the database has no instance $name" }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { utl::error FLW 991 "ECO: [$inst getName] has no pin $name" }
  return $iterm
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 992 "ECO: net [$net getName] has no driver"
}

proc um {dbu} { format %.2f [expr {double($dbu) / $::micron}] }

# The start, to count what the ECO changes
set start_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set start_wires [$net getName] [expr {$wire eq "NULL" ? "" : "[$wire getLength] [$wire length] [$wire count]"}]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Synchroniser and the nets it can take
set stage1 [find_inst {u_core.u_clkrst.u_lnk_soft_rst_sync.stage1$_DFF_PN0_}]
set stage2 [find_inst {u_core.u_clkrst.u_lnk_soft_rst_sync.stage2$_DFF_PN0_}]
set request [[pin $stage1 RESET_B] getNet]
if {[[pin $stage2 RESET_B] getNet] ne $request} {
  utl::error FLW 993 "ECO: the synchroniser's stages have different reset nets"
}

# The gate that forms sys_rst_n && (test_mode || !lnk_clear), behind the
# buffers that repair put between it and the synchroniser
set gate_net $request
while {[string match sg13g2_buf_* [[[[driver $gate_net] getInst] getMaster] getName]]} {
  set gate_net [[pin [[driver $gate_net] getInst] A] getNet]
}
set gate [[driver $gate_net] getInst]
puts $record "request: [$request getName], gate [$gate getName] ([[$gate getMaster] getName]) on [$gate_net getName]"

switch $::env(LR_DATA) {
  request { set data $request }
  gate    { set data $gate_net }
  default { utl::error FLW 994 "ECO: LR_DATA is request or gate, not $::env(LR_DATA)" }
}

# sys_rst_n as the link's own reset synchroniser takes it, at its first or second stage
switch $::env(LR_RESET) {
  rst_stage1 { set reset [[pin [find_inst {u_core.u_clkrst.u_lnk_rst_sync.stage1$_DFF_PN0_}] RESET_B] getNet] }
  rst_stage2 { set reset [[pin [find_inst {u_core.u_clkrst.u_lnk_rst_sync.stage2$_DFF_PN0_}] RESET_B] getNet] }
  default    { utl::error FLW 995 "ECO: LR_RESET is rst_stage1 or rst_stage2, not $::env(LR_RESET)" }
}
foreach net [list $data $reset] {
  set source [[driver $net] getInst]
  puts $record "net: [$net getName], driven by [$source getName] ([[$source getMaster] getName]) at\
    [um [lindex [$source getLocation] 0]] [um [lindex [$source getLocation] 1]] um"
}

# The link's hard reset tree: the nets from its synchroniser's bypass mux through
# the buffers that repair put in, each with the reset pins that it feeds
proc reset_tree {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      lappend nets [[pin $inst X] getNet]
    }
  }
  return $nets
}
set hard_root [[pin [find_inst u_core.u_clkrst.u_lnk_rst_sync.u_bypass] X] getNet]
set hard_sinks {}
foreach net [reset_tree $hard_root] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend hard_sinks [list $net $x $y]
    }
  }
}

# The output flops and the sent count's step flag take the link reset through
# their D pins only, so their reset pins move to the hard reset. The step flag
# sits by the hard tree and joins the nearest net of it that has room under the
# fanout of 8. No flop by the output pads is on the hard reset, and the tree
# has room for one more load at most, so the output flops hang on a spare
# buffer near them that the nearest such net drives.
proc loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}
set added_loads {}
proc nearest_hard_net {x y} {
  set best ""
  foreach sink $::hard_sinks {
    lassign $sink net sx sy
    set extra [expr {[dict exists $::added_loads [$net getName]] ? [dict get $::added_loads [$net getName]] : 0}]
    if {[loads $net] + $extra >= 8} continue
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$best eq ""} { utl::error FLW 996 "ECO: no hard reset net has room for another load" }
  dict incr ::added_loads [$nearest getName]
  return [list $nearest $best]
}

set moves [list $stage1 D $data $stage1 RESET_B $reset $stage2 RESET_B $reset]

set step_flag [find_inst {u_core.u_lnk_tx.sent_step$_DFF_PN0_}]
lassign [nearest_hard_net {*}[$step_flag getLocation]] net distance
puts $record "flop: [$step_flag getName] to [$net getName], nearest pin [um $distance] um away"
lappend moves $step_flag RESET_B $net

set output_flops [list [find_inst {u_core.u_lnk_tx.lnk_valid$_DFF_PN0_}]]
foreach bit {0 1 2 3} {
  lappend output_flops [find_inst "u_core.u_lnk_tx.lnk_d\[$bit\]\$_DFFE_PN0P_"]
}
set sum_x 0
set sum_y 0
foreach flop $output_flops {
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $output_flops]}]
set centre_y [expr {$sum_y / [llength $output_flops]}]
set spare ""
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$spare eq "" || $distance < $spare_distance} {
    set spare $inst
    set spare_distance $distance
  }
}
if {$spare eq ""} { utl::error FLW 997 "ECO: no spare buffer" }
lassign [nearest_hard_net {*}[$spare getLocation]] spare_input distance
set spare_output [odb::dbNet_create $block lr_link_output_rst_n]
puts $record "spare: [$spare getName] ([[$spare getMaster] getName]) [um $spare_distance] um from the output flops, input from [$spare_input getName], nearest pin [um $distance] um away"
puts $record "spares used: 1 sg13g2_buf_1"
lappend moves $spare A $spare_input $spare X $spare_output
# Spares are held from repair until a fix takes them
$spare setDoNotTouch 0
foreach flop $output_flops {
  puts $record "flop: [$flop getName] to [$spare_output getName]"
  lappend moves $flop RESET_B $spare_output
}

# Rewire
set touched {}
global_route -start_incremental
foreach {inst name net} $moves {
  set iterm [pin $inst $name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  puts $record "reconnected: [$inst getName]/$name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(LR_REPORTS)/congestion_edit.rpt

# New paths at the synchroniser's pins, each scene of the functional and capture modes
set clear [find_inst {u_core.u_cfg.lnk_clear$_DFFE_PN0P_}]
set new_paths [list \
  data  [get_cells [list [$clear getName]]] [get_pins [list [$stage1 getName]/D]] \
  data  [get_ports sys_rst_n] [get_pins [list [$stage1 getName]/D]] \
  reset [get_ports sys_rst_n] [get_pins [list [$stage1 getName]/RESET_B [$stage2 getName]/RESET_B]]]
proc report_new_paths {stage} {
  foreach {mode scenes} {func {slow fast} capture {capture_slow capture_fast}} {
    set_mode $mode
    foreach scene $scenes {
      foreach {kind from to} $::new_paths {
        foreach delay {max min} {
          set paths [find_timing_paths -scenes $scene -from $from -to $to -path_delay $delay]
          set slack [expr {$paths eq "" ? "unconstrained" : [format "%.3f ns" [get_property [lindex $paths 0] slack]]}]
          puts $::record [format "timing: %s %s %s from %s to %s %s: %s" $stage $scene $delay \
            [get_full_name [lindex $from 0]] $kind [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
        }
      }
      report_checks -scenes $scene -to [get_pins [list [$::stage1 getName]/D]] -path_delay min_max \
        -fields {slew cap fanout} -digits 3
    }
  }
  set_mode func
}
estimate_parasitics -global_routing
report_new_paths edit

# Detailed route of the rewired nets. A diode would be a base-layer cell, so an
# antenna fails the stage.
detailed_route -output_drc $::env(LR_REPORTS)/lr_route_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $::env(LR_REPORTS)/lr_antennas.log]
if {[info exists ::env(LR_RULES)]} {
  extract_parasitics -ext_model_file $::env(LR_RULES)
  report_new_paths route

  # The link reset now leaves the synchroniser on a lnk_clk edge, so its way
  # through the reset pins of the link's flops is a clocked path. Timing
  # leaves such arcs out unless asked.
  set sta_preset_clear_arcs_enabled 1
  foreach {scene delay} {slow max fast min} {
    foreach {kind to} [list outputs [get_ports {lnk_valid lnk_d[*]}] \
                            flops [get_pins -of_objects [get_cells [lmap flop $output_flops { $flop getName }]] -filter "direction == input"]] {
      set paths [find_timing_paths -scenes $scene -from [get_cells [list [$stage2 getName]]] -to $to -path_delay $delay]
      set slack [expr {$paths eq "" ? "unconstrained" : [format "%.3f ns" [get_property [lindex $paths 0] slack]]}]
      puts $record "timing: route $scene $delay from the link reset to the $kind: $slack"
    }
  }
  set sta_preset_clear_arcs_enabled 0
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Figures of the ECO
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { incr added; continue }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
set removed 0
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set rerouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set shape [expr {$wire eq "NULL" ? "" : "[$wire getLength] [$wire length] [$wire count]"}]
  if {![dict exists $start_wires [$net getName]] || [dict get $start_wires [$net getName]] ne $shape} {
    lappend rerouted [$net getName]
  }
}
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  puts $record "rerouted: $name [expr {$wire eq "NULL" ? 0 : [um [$wire getLength]]}] um"
}
puts $record "pins reconnected: [expr {[llength $moves] / 3}]"
puts $record "cells added: $added"
puts $record "cells removed: $removed"
puts $record "cells moved: $moved"
puts $record "cells resized: $resized"
puts $record "nets rerouted: [llength $rerouted]"
puts $record "antenna nets: $antennas"
close $record
write_db $::env(LR_RESULTS)/5_route.odb
