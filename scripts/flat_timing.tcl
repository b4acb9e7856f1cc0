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

# Extracted parasitics, each lane's by its instance path
read_spef [input_file FLAT_TOP_SPEF]
set block_spef [input_file FLAT_BLOCK_SPEF]
foreach instance $blocks {
  read_spef -path [get_full_name $instance] $block_spef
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
