# Flat timing across the hierarchy: the chip with every lane instance from their routed layouts

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is not given"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    fail "no $path ($name)"
  }
  return $path
}

proc input_files {name} {
  set paths [setting $name]
  foreach path $paths {
    if {![file isfile $path]} {
      fail "no $path ($name)"
    }
  }
  return $paths
}

# Metal fill from a list of squares (flow/wic_chip/fill_list.py), as fill shapes of the block,
# which the extraction counts as grounded metal. Squares within reach of a placed block are
# also written, clipped and in the block's own frame, to that block's list.
proc load_fill {block path placed} {
  set tech [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]
  set fd [open $path]
  set header [gets $fd]
  if {![regexp {^design (\S+) units (\d+) margin (\d+)$} $header -> design list_units margin]} {
    fail "$path has no header line"
  }
  if {$design ne [$block getName] || $list_units != $units} {
    fail "$path holds the fill of $design in $list_units units, not of [$block getName] in $units"
  }
  set die [$block getDieArea]
  set left [expr {[$die xMin] - $margin}]
  set bottom [expr {[$die yMin] - $margin}]
  set right [expr {[$die xMax] + $margin}]
  set top [expr {[$die yMax] + $margin}]

  set reach [expr {round([setting FLAT_FILL_REACH] * $units)}]
  set targets {}
  foreach {instance file} $placed {
    set box [$instance getBBox]
    set inverse [$instance getTransform]
    $inverse invert
    set out [open $file w]
    puts $out "design [[$instance getMaster] getName] units $units margin $reach"
    lappend targets [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] $inverse $out]
  }

  set layers {}
  set counts {}
  set number 1
  while {[gets $fd line] >= 0} {
    incr number
    if {[llength $line] != 5} {
      fail "$path line $number is not a layer and a box: $line"
    }
    lassign $line name x0 y0 x1 y1
    foreach value [list $x0 $y0 $x1 $y1] {
      if {![string is integer -strict $value]} {
        fail "$path line $number is not a layer and a box: $line"
      }
    }
    if {$x0 >= $x1 || $y0 >= $y1 || $x0 < $left || $y0 < $bottom || $x1 > $right || $y1 > $top} {
      fail "$path line $number is no box inside the die: $line"
    }
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || $layer eq "" || [$layer getType] ne "ROUTING"} {
        fail "$path line $number: $name is no routing layer"
      }
      dict set layers $name $layer
      dict set counts $name 0
    }
    odb::dbFill_create $block 0 0 [dict get $layers $name] $x0 $y0 $x1 $y1
    dict incr counts $name

    foreach target $targets {
      lassign $target tx0 ty0 tx1 ty1 inverse out
      if {$x1 <= $tx0 || $x0 >= $tx1 || $y1 <= $ty0 || $y0 >= $ty1} continue
      set corner0 [odb::Point p0 [expr {max($x0, $tx0)}] [expr {max($y0, $ty0)}]]
      set corner1 [odb::Point p1 [expr {min($x1, $tx1)}] [expr {min($y1, $ty1)}]]
      $inverse apply $corner0
      $inverse apply $corner1
      set xs [lsort -integer [list [$corner0 x] [$corner1 x]]]
      set ys [lsort -integer [list [$corner0 y] [$corner1 y]]]
      puts $out "$name [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]"
    }
  }
  close $fd
  foreach target $targets {
    close [lindex $target end]
  }
  if {![dict size $counts]} {
    fail "$path holds no fill"
  }
  set total 0
  set shown {}
  dict for {name count} $counts {
    incr total $count
    lappend shown "$name $count"
  }
  puts "flat: [$block getName] fill of $total squares: [join $shown {, }]"
}

# A level's netlist and parasitics, written from its routed database
proc extract_level {} {
  read_db [input_file FLAT_ODB]
  set block [ord::get_db_block]

  # Blocks placed at this level must have the outline of their own layout
  set outlines {}
  if {[info exists ::env(FLAT_BLOCK_OUTLINES)]} {
    set outlines $::env(FLAT_BLOCK_OUTLINES)
  }
  foreach {master_name outline_file} $outlines {
    if {![file isfile $outline_file]} {
      fail "no outline $outline_file of $master_name"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
      fail "$master_name is not placed in [$block getName]"
    }
    set units [$block getDbUnitsPerMicron]
    set placed [format "%.3f %.3f" [expr {double([$master getWidth]) / $units}] \
                  [expr {double([$master getHeight]) / $units}]]
    set fd [open $outline_file]
    set own [string trim [read $fd]]
    close $fd
    if {$placed ne $own} {
      fail "$master_name is placed as $placed um, its layout is $own um"
    }
    puts "flat: $master_name placed as $placed um, as its layout"
  }

  # Metal fill, and the share of each placed block, numbered in the block map
  set fill ""
  if {[info exists ::env(FLAT_FILL)]} {
    set fill [string trim $::env(FLAT_FILL)]
  }
  if {$fill eq ""} {
    puts "flat: [$block getName] extracted without fill"
  } else {
    if {![file isfile $fill]} {
      fail "no fill list $fill (FLAT_FILL)"
    }
    set placed {}
    set map {}
    if {[llength $outlines]} {
      set prefix [setting FLAT_BLOCK_FILL]
      set index 0
      foreach instance [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {[[$instance getMaster] getName] ni [dict keys $outlines]} continue
        lappend placed $instance ${prefix}_$index.txt
        lappend map "$index [$instance getName]"
        incr index
      }
      set fd [open $prefix.map w]
      puts $fd [join $map "\n"]
      close $fd
    }
    load_fill $block $fill $placed
  }

  # Physical cells have no timing view
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER PAD_SPACER COVER COVER_BUMP ENDCAP ENDCAP_PRE ENDCAP_POST
                                ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [setting FLAT_NETLIST]

  # Signal ports on their bond pads
  # A port is drawn over its whole bond pad (70 um on Metal5), and the extraction gives such a
  # shape the capacitance of as many minimum-width wires side by side: 0.39 pF to ground, eight
  # times what the kit's layer capacitance gives the plate, on metal that is the bond pad itself.
  # Each such port is cut to a square of its layer's minimum width at its centre, which still
  # joins the pad cell and the bond pad, so the pad's net carries no wire, as in the sign-off.
  set cut 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set on_bond_pad 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "COVER"} {
        set on_bond_pad 1
      }
    }
    if {!$on_bond_pad} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
      fail "port [$bterm getName] on a bond pad is not one shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set half [expr {[$layer getWidth] / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbBPin_destroy [lindex $pins 0]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
    incr cut
  }
  if {$cut} {
    puts "flat: [$block getName] $cut ports on bond pads cut to their centre"
  }

  # Routed metal only, as the sign-off extracts it. Liberty is not loaded here on purpose:
  # with it, the extraction also counts the cells' pin metal (1.6 pF on each pad's net).
  extract_parasitics -ext_model_file [input_file FLAT_RULES]
  set nominal [setting FLAT_SPEF].spef
  write_spef $nominal

  # The kit's rules hold one nominal model. Each RC corner scales the capacitance unit.
  set fd [open $nominal]
  set text [read $fd]
  close $fd
  foreach {corner scale} [setting FLAT_RC] {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
      fail "$nominal has no capacitance unit of 1 PF"
    }
    set fd [open [setting FLAT_SPEF]_$corner.spef w]
    puts -nonewline $fd $scaled
    close $fd
  }

  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set fd [open [setting FLAT_OUTLINE] w]
  puts $fd [format "%.3f %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
  close $fd
  puts "flat: [$block getName] extracted, [llength [$block getNets]] nets"
}

if {[setting FLAT_STEP] eq "extract"} {
  extract_level
  exit 0
}

# One corner and one mode a session: with several corners loaded, generated clocks take mixed latencies
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set results {}
set failures 0

proc record {item check slack where} {
  global results failures corner mode
  if {$slack eq ""} {
    set status FAIL
    set shown "none"
    set where "no timed path"
  } elseif {$slack < 0} {
    set status FAIL
    set shown [format %.3f $slack]
  } else {
    set status PASS
    set shown [format %.3f $slack]
  }
  if {$status eq "FAIL"} {
    incr failures
  }
  lappend results [join [list $mode $corner $item $check $shown $status $where] "\t"]
  puts [format "flat: %-6s %-16s %-28s %-5s %8s %s  %s" $mode $corner $item $check $shown $status $where]
}

# Worst path of a search as {slack endpoint}, or an empty slack where it finds none
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set best ""
  set where ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || ![string is double -strict $slack]} continue
    if {$best eq "" || $slack < $best} {
      set best $slack
      set where "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
  }
  return [list $best $where]
}

# Libraries and both levels' netlists
foreach lib [input_files FLAT_LIBS] {
  read_liberty $lib
}
foreach netlist [input_files FLAT_NETLISTS] {
  read_verilog $netlist
}
link_design [setting FLAT_TOP]

set block_cell [setting FLAT_BLOCK]
set blocks [get_cells -hierarchical -filter "ref_name == $block_cell"]
if {[llength $blocks] != [setting FLAT_BLOCK_COUNT]} {
  fail "[llength $blocks] instances of $block_cell, expected $::env(FLAT_BLOCK_COUNT)"
}

# Extracted parasitics, each lane's by its instance path. With fill, each lane instance has
# its own extraction, numbered in the block map; FLAT_BLOCK_SPEF then holds a %d for it.
read_spef [input_file FLAT_TOP_SPEF]
set block_map {}
if {[info exists ::env(FLAT_BLOCK_MAP)] && [string trim $::env(FLAT_BLOCK_MAP)] ne ""} {
  set fd [open [input_file FLAT_BLOCK_MAP]]
  foreach line [split [string trim [read $fd]] "\n"] {
    if {![regexp {^(\d+) (\S+)$} $line -> index name]} {
      fail "unparsed line in $::env(FLAT_BLOCK_MAP): $line"
    }
    dict set block_map [string map {\\ ""} $name] $index
  }
  close $fd
  if {[dict size $block_map] != [llength $blocks]} {
    fail "[dict size $block_map] instances in $::env(FLAT_BLOCK_MAP), [llength $blocks] in the netlist"
  }
}
foreach instance $blocks {
  set name [get_full_name $instance]
  if {[dict size $block_map]} {
    if {![dict exists $block_map $name]} {
      fail "$name is not in $::env(FLAT_BLOCK_MAP)"
    }
    set block_spef [format [setting FLAT_BLOCK_SPEF] [dict get $block_map $name]]
    if {![file isfile $block_spef]} {
      fail "no $block_spef (FLAT_BLOCK_SPEF) for $name"
    }
  } else {
    set block_spef [input_file FLAT_BLOCK_SPEF]
  }
  read_spef -path $name $block_spef
  puts "flat: $name parasitics from [file tail $block_spef]"
}

# Every driver that has a load must have parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name is not in the netlist"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    if {[incr missing] <= 20} {
      puts "flat: no parasitics on the net of $name"
    }
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation count in the report"
}
puts "flat: $unannotated drivers without parasitics, $missing of them with loads"
if {$missing > 0} {
  fail "$missing loaded nets have no parasitics"
}

# Constraints of the mode, behind a built tree
set ::clock_tree_built 1
read_sdc [input_file FLAT_SDC]
if {[llength [all_clocks]] == 0} {
  fail "[setting FLAT_SDC] defines no clock"
}

set report [setting FLAT_REPORT]
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew capacitance} >> $report
report_checks -path_delay min -fields {slew capacitance} >> $report

# Whole chip
lassign [worst -path_delay max] slack where
record chip setup $slack $where
lassign [worst -path_delay min] slack where
record chip hold $slack $where

# Port budgets of the limits, port by port
source [input_file FLAT_PORTS]
foreach budget $port_budgets {
  dict with budget {
    if {$mode ni $modes} continue
    foreach name $names {
      set ports [concat [get_ports -quiet $name] [get_ports -quiet "$name\\\[*\\\]"]]
      if {![llength $ports]} {
        fail "port budget $name matches no port"
      }
      if {$direction eq "output"} {
        set paths [list -to $ports]
      } else {
        set paths [list -from $ports]
      }
      foreach {check delay} {setup max hold min} {
        lassign [worst {*}$paths -path_delay $delay] slack where
        if {$slack eq "" && ![llength [find_timing_paths {*}$paths -path_delay $delay -unconstrained]]} {
          # The mode's case analysis leaves the port nothing to reach
          puts [format "flat: %-6s %-16s %-28s %-5s %8s %s" $mode $corner $name:$direction $check none "PASS  blocked in this mode"]
          continue
        }
        record $name:$direction $check $slack $where
        if {$both_edges && $direction eq "input" && $slack ne ""} {
          # Each edge of the launching clock on its own
          set launch [get_property [lindex [find_timing_paths {*}$paths -path_delay $delay] 0] startpoint_clock]
          foreach edge {rise fall} {
            lassign [worst -${edge}_from $launch -through $ports -path_delay $delay] slack where
            record $name:$direction:$edge $check $slack $where
          }
        }
      }
    }
  }
}

# Strip read: strip SRAM clock to the capture flops inside each lane, in the functional mode
if {$mode eq [setting FLAT_STRIP_MODE]} {
  set sources [get_pins -quiet [setting FLAT_STRIP_FROM]]
  if {![llength $sources]} {
    fail "no strip SRAM clock pins $::env(FLAT_STRIP_FROM)"
  }
  foreach instance $blocks {
    set name [get_full_name $instance]
    set inputs [get_pins -quiet "$name/[setting FLAT_STRIP_THROUGH]"]
    if {![llength $inputs]} {
      fail "$name has no pins $::env(FLAT_STRIP_THROUGH)"
    }
    foreach {check delay} {setup max hold min} {
      lassign [worst -from $sources -through $inputs -path_delay $delay] slack where
      record "strip_read:$name" $check $slack $where
    }
    report_checks -from $sources -through $inputs -path_delay max >> $report
  }
}

# Link reset, in the functional mode. The soft reset leaves its synchroniser on a lnk_clk edge
# and reaches the D pins of the output flops through the reset pins of the sender's flops, a
# clocked path through reset-to-output arcs, which timing leaves out unless asked. The output
# flops take only the hard reset on their own reset pins, so no path through a reset arc may
# lead from the soft reset to the link's pins: where one does, lnk_valid can fall at any point
# of the lnk_clk cycle (design review, case R7).
if {$mode eq [setting FLAT_STRIP_MODE]} {
  set stage [get_cells -quiet [setting FLAT_LINK_SOFT_RESET]]
  set output_flops [get_cells -quiet [setting FLAT_LINK_OUTPUT_FLOPS]]
  if {[llength $stage] != 1} {
    fail "[llength $stage] cells match $::env(FLAT_LINK_SOFT_RESET), not one"
  }
  if {![llength $output_flops]} {
    fail "no link output flops $::env(FLAT_LINK_OUTPUT_FLOPS)"
  }
  set output_data [get_pins -of_objects $output_flops -filter "direction == input && is_register_clock != 1"]
  set sta_preset_clear_arcs_enabled 1
  foreach {check delay} {setup max hold min} {
    lassign [worst -from $stage -to $output_data -path_delay $delay] slack where
    record "link_reset:flops" $check $slack $where
  }
  report_checks -from $stage -to $output_data -path_delay max >> $report
  set pins [find_timing_paths -from $stage -to [get_ports {lnk_valid lnk_d[*]}] -path_delay max -unconstrained]
  if {[llength $pins]} {
    set end [lindex $pins 0]
    record "link_reset:pins" setup -1 "the soft reset reaches [get_full_name [get_property $end endpoint]] through reset arcs"
  } else {
    record "link_reset:pins" setup 0 "the soft reset reaches no link pin through a reset arc"
  }
  set sta_preset_clear_arcs_enabled 0
}

# Board figures: the worst path of each pin group in full, for the board timing sheet
set board_report [file rootname $report]_board.rpt
set fd [open $board_report w]
foreach clock [all_clocks] {
  puts $fd "board: period:[get_name $clock] [get_property $clock period]"
}
close $fd

proc board {item delay args} {
  global board_report
  set fd [open $board_report a]
  puts $fd "board: $item $delay"
  close $fd
  report_checks {*}$args -path_delay $delay -format full_clock_expanded -digits 3 >> $board_report
}

foreach budget $port_budgets {
  dict with budget {
    if {$mode ni $modes} continue
    foreach name $names {
      set ports [concat [get_ports -quiet $name] [get_ports -quiet "$name\\\[*\\\]"]]
      set side [expr {$direction eq "output" ? "-to" : "-from"}]
      foreach delay {max min} {
        board $name:$direction $delay $side $ports
      }
    }
  }
}

if {$mode eq "func"} {
  # DDR pixel data by the edge that captures it
  set pixel_data [get_ports {pix_d[*]}]
  foreach edge {rise fall} {
    foreach delay {max min} {
      board pix_d:$edge $delay -from $pixel_data -${edge}_to [get_clocks pix_clk]
    }
  }

  # Status levels: bounded from the flop's clock pin, so the tree's latency to it is given too
  foreach name {sys_frame_done sys_error spi_irq} {
    board $name:output max -to [get_ports $name]
    board $name:output min -unconstrained -to [get_ports $name]
    set end [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0]
    set fd [open $board_report a]
    if {$end eq ""} {
      puts $fd "board: $name:clock_pin none"
    } else {
      set launch [get_property [get_property [lindex [get_property $end points] 0] pin] instance]
      set clock_pin [get_pins -of_objects $launch -filter "is_register_clock == 1"]
      puts $fd "board: $name:clock_pin [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]"
    }
    close $fd
  }

  board sys_rst_n:input max -from [get_ports sys_rst_n]
  set fd [open $board_report a]
  puts $fd "board: sys_clk:latency"
  close $fd
  report_clock_latency -clock [get_clocks sys_clk] -digits 3 >> $board_report
}

set fd [open [setting FLAT_RESULT] w]
puts $fd [join $results "\n"]
close $fd

if {$failures} {
  puts "flat: FAIL $mode $corner, $failures items fail"
  exit 1
}
puts "flat: PASS $mode $corner"
