# Routed layouts timed at another core period: strip read window, clock arrivals and failing classes

proc fail {message} {
  puts "window: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is not given"
  }
  return $::env($name)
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

proc pins_of {pattern what} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    fail "$what matches no pin ($pattern)"
  }
  return $pins
}

set level [setting WINDOW_LEVEL]
set corner [setting WINDOW_CORNER]
set result_file [setting WINDOW_RESULT]
set report [setting WINDOW_REPORT]
set results {}

proc emit {args} {
  global results corner
  lappend results [join [concat [list $corner] $args] "\t"]
}

proc ns {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.3f $value]
}

# Worst path of a search as {slack path_end}, with an empty slack where it finds none
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set best ""
  set best_end ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} continue
    if {$best eq "" || $slack < $best} {
      set best $slack
      set best_end $end
    }
  }
  return [list $best $best_end]
}

proc ends_of {end} {
  if {$end eq ""} {
    return "none\tnone"
  }
  return "[get_full_name [get_property $end startpoint]]\t[get_full_name [get_property $end endpoint]]"
}

# Largest steps of a path: each cell arc with the wire before it
proc stages {end count} {
  set steps {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && ![catch {get_cells -of_objects $pin} cell]} {
      lappend steps [list [expr {$arrival - $previous}] "[get_full_name $cell] ([get_property $cell ref_name])"]
    }
    if {[get_property $pin direction] eq "output" || $previous eq ""} {
      set previous $arrival
    }
  }
  set shown {}
  foreach step [lrange [lsort -real -decreasing -index 0 $steps] 0 [expr {$count - 1}]] {
    lappend shown "[lindex $step 1] [format %.3f [lindex $step 0]]"
  }
  return [join $shown "; "]
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_pins_of {data_pins} {
  return [get_pins -of_objects [get_cells -of_objects $data_pins] -filter "is_register_clock == 1"]
}

proc arrivals {pins side} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_${side}_rise]
  }
  return $values
}

# Libraries, netlists and extracted parasitics
foreach lib [input_files WINDOW_LIBS] {
  read_liberty $lib
}
foreach netlist [input_files WINDOW_NETLISTS] {
  read_verilog $netlist
}
link_design [setting WINDOW_TOP]

set blocks {}
if {$level eq "chip"} {
  set blocks [get_cells -hierarchical -filter "ref_name == [setting WINDOW_BLOCK]"]
  if {[llength $blocks] != [setting WINDOW_BLOCK_COUNT]} {
    fail "[llength $blocks] instances of $::env(WINDOW_BLOCK), expected $::env(WINDOW_BLOCK_COUNT)"
  }
}
read_spef [input_files WINDOW_SPEF]

# Each lane instance has its own extraction with its share of the fill, numbered in the block map
if {[llength $blocks]} {
  set fd [open [input_files WINDOW_BLOCK_MAP]]
  set block_map {}
  foreach line [split [string trim [read $fd]] "\n"] {
    if {![regexp {^(\d+) (\S+)$} $line -> index name]} {
      fail "unparsed line in $::env(WINDOW_BLOCK_MAP): $line"
    }
    dict set block_map [string map {\\ ""} $name] $index
  }
  close $fd
  foreach block $blocks {
    set name [get_full_name $block]
    if {![dict exists $block_map $name]} {
      fail "$name is not in $::env(WINDOW_BLOCK_MAP)"
    }
    set spef [format [setting WINDOW_BLOCK_SPEF] [dict get $block_map $name]]
    if {![file isfile $spef]} {
      fail "no $spef for $name"
    }
    read_spef -path $name $spef
  }
}

# Every driver with loads must have parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation count in the report"
}
set missing 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
  }
}
if {$missing} {
  fail "$missing loaded nets have no parasitics"
}
puts "window: $unannotated drivers without parasitics, none with loads"

# Committed constraints of the mode, then the new period
set ::clock_tree_built 1
read_sdc [input_files WINDOW_SDC]

# The constraints set variables of their own (the lane's period among them), so the new
# clock's settings are read only now
set period [setting WINDOW_PERIOD]
set setup_uncertainty [setting WINDOW_SETUP_UNCERTAINTY]
set core_clock [setting WINDOW_CLOCK]
create_clock -name $core_clock -period $period [get_ports $core_clock]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks $core_clock]
set_clock_uncertainty -hold 0.05 [get_clocks $core_clock]

if {$level eq "chip"} {
  set pixel_period [setting WINDOW_PIXEL_PERIOD]
  create_clock -name pix_clk -period $pixel_period [get_ports pix_clk]
  set_clock_uncertainty -setup [setting WINDOW_PIXEL_SETUP_UNCERTAINTY] [get_clocks pix_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

  # Bounds that the committed constraints derive from the core period, derived again:
  # one period for the crossings, the reset and scan_in, two for the status levels
  foreach {launch capture} {
    pix_clk sys_clk  sys_clk pix_clk
    lnk_clk sys_clk  sys_clk lnk_clk
    spi_sclk sys_clk  sys_clk spi_sclk
  } {
    set_max_delay $period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  }
  set_max_delay $period -ignore_clock_latency -from [get_ports sys_rst_n]
  set_max_delay $period -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_max_delay [expr {2 * $period}] -ignore_clock_latency -to [get_ports {sys_frame_done sys_error spi_irq}]
} else {
  # Lane port budgets for the new period: 40% of it for the top on registered ports, and
  # the strip data from the chip's measured SRAM clock to lane pin time less the lead
  set outside [at_mean_arrival $core_clock]
  set registered [expr {0.4 * $period}]
  set_input_delay {*}$outside -max $registered [get_ports {rst_n test_mode scan_en scan_in[*] sd_start cfg_budget[*] sd_valid cb_ready}]
  set_output_delay {*}$outside -max $registered [all_outputs]
  set strip_delay [setting WINDOW_STRIP_DELAY]
  set_input_delay {*}$outside -max $strip_delay [get_ports {sd_data[*]}]
  emit budget registered [ns $registered]
  emit budget strip_data [ns $strip_delay]
}
set_propagated_clock [all_clocks]

set periods [list $core_clock [setting WINDOW_PERIOD]]
if {$level eq "chip"} {
  lappend periods pix_clk [setting WINDOW_PIXEL_PERIOD]
}
foreach {name expected} $periods {
  if {abs([get_property [get_clocks $name] period] - $expected) > 1e-6} {
    fail "$name has period [get_property [get_clocks $name] period], not $expected"
  }
}
emit clock $core_clock [ns $period] [ns $setup_uncertainty]

set fd [open $report w]
close $fd

# The bounds derived again, by their worst setup slack
if {$level eq "chip"} {
  set bounds {}
  foreach {launch capture} {pix_clk sys_clk sys_clk pix_clk lnk_clk sys_clk sys_clk lnk_clk spi_sclk sys_clk sys_clk spi_sclk} {
    lappend bounds "$launch to $capture" [list -from [get_clocks $launch] -to [get_clocks $capture]]
  }
  lappend bounds sys_rst_n [list -from [get_ports sys_rst_n]] scan_in [list -from [get_ports {scan_in[*]}]] \
    status [list -to [get_ports {sys_frame_done sys_error spi_irq}]]
  foreach {name paths} $bounds {
    lassign [worst {*}$paths -path_delay max] slack end
    if {$slack eq ""} {
      fail "the bound $name times no path"
    }
    emit bound $name [ns $slack] [ends_of $end]
  }
}

proc show {title args} {
  global report
  set fd [open $report a]
  puts $fd "window: $title"
  close $fd
  report_checks {*}$args -format full_clock_expanded -digits 3 >> $report
}

# Strip read and the paths into the strip SRAMs, against the lead of the SRAM clock pins
if {$level eq "chip"} {
  set sram_clocks [pins_of [setting WINDOW_SRAM_CLOCK] "strip SRAM clock"]
  set srams {}
  foreach pin $sram_clocks {
    set instance [get_full_name [get_cells -of_objects $pin]]
    lappend srams $instance
    set late($instance) [get_property $pin arrival_max_rise]
    set early($instance) [get_property $pin arrival_min_rise]
    emit arrival sram $instance [ns $late($instance)] [ns $early($instance)]
  }

  set lanes {}
  foreach block $blocks {
    set lane [get_full_name $block]
    lappend lanes $lane
    set strip_pins($lane) [pins_of "$lane/[setting WINDOW_STRIP_PINS]" "strip data of $lane"]
    set capture [get_pins -quiet [get_fanout -from $strip_pins($lane) -endpoints_only] -filter "direction == input"]
    if {![llength $capture]} {
      fail "the strip data of $lane reaches no capture flop"
    }
    set capture_clock($lane) [clock_pins_of $capture]
    set values [arrivals $capture_clock($lane) max]
    set capture_late($lane) [mean $values]
    emit arrival capture $lane [ns $capture_late($lane)] [ns [mean [arrivals $capture_clock($lane) min]]] \
      [ns [tcl::mathfunc::min {*}$values]] [ns [tcl::mathfunc::max {*}$values]] [llength $values]

    # The lane's port budgets count from the mean arrival at all its registers
    set lane_registers {}
    foreach pin [all_registers -clock_pins -clock $core_clock] {
      if {[string first "$lane/" [get_full_name $pin]] == 0} {
        lappend lane_registers $pin
      }
    }
    set register_late($lane) [mean [arrivals $lane_registers max]]
    emit arrival lane_registers $lane [ns $register_late($lane)] [ns [mean [arrivals $lane_registers min]]] [llength $lane_registers]

    # Latest strip data at the lane's pins, after the launching SRAM's clock. The zero bits
    # above each 12-bit pixel carry no path.
    set latest ""
    set unread 0
    foreach pin $strip_pins($lane) {
      lassign [worst -from $sram_clocks -through $pin -path_delay max] slack end
      if {$end eq ""} {
        incr unread
        continue
      }
      set launch [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
      set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
      set time [expr {$arrival - $late($launch)}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
        set latest_arrival $arrival
        set latest_pin [get_full_name $pin]
      }
    }
    if {$latest eq ""} {
      fail "no strip read reaches the pins of $lane"
    }
    emit pin_time $lane [ns $latest] [ns [expr {$latest_arrival - $register_late($lane)}]] $latest_pin $unread
  }

  # Strip read, lane by SRAM. The lead L is the lane's mean capture clock less the SRAM's clock pin.
  foreach lane $lanes {
    foreach sram $srams {
      set lead [expr {$capture_late($lane) - $late($sram)}]
      foreach {check delay} {setup max hold min} {
        lassign [worst -from [get_pins $sram/A_CLK] -through $strip_pins($lane) -path_delay $delay] slack end
        if {$slack eq ""} {
          fail "no strip read from $sram to $lane"
        }
        emit strip_read $lane $sram $check [ns $slack] [ns $lead] [ends_of $end]
      }
      show "strip read $sram to $lane" -from [get_pins $sram/A_CLK] -through $strip_pins($lane) -path_delay max
    }
  }

  # Paths into each SRAM by pin class
  set strobe_pins {}
  foreach lane $lanes {
    lappend strobe_pins {*}[pins_of "$lane/[setting WINDOW_STROBE_PIN]" "read strobe of $lane"]
  }
  foreach sram $srams {
    foreach {class pattern} [setting WINDOW_SRAM_CLASSES] {
      set targets {}
      foreach name $pattern {
        lappend targets {*}[pins_of "$sram/$name" "class $class of $sram"]
      }
      set sram_class($sram,$class) $targets
      foreach {check delay} {setup max hold min} {
        lassign [worst -to $targets -path_delay $delay] slack end
        if {$slack eq ""} {
          fail "no timed path into $class of $sram"
        }
        emit sram_input $sram $class $check [ns $slack] [ends_of $end]
        if {$check eq "setup"} {
          emit sram_input_stages $sram $class [stages $end 4]
        }
      }
      show "$class of $sram" -to $targets -path_delay max
    }
    set sram_class($sram,from_lanes) [concat $sram_class($sram,A_REN) $sram_class($sram,A_MEN)]
    foreach {check delay} {setup max hold min} {
      lassign [worst -through $strobe_pins -to $sram_class($sram,from_lanes) -path_delay $delay] slack end
      if {$slack eq ""} {
        fail "no timed path from the lanes' read strobe into $sram"
      }
      emit sram_input $sram from_lanes $check [ns $slack] [ends_of $end]
      if {$check eq "setup"} {
        emit sram_input_stages $sram from_lanes [stages $end 4]
      }
    }
    show "read strobe from the lanes into $sram" -through $strobe_pins -to $sram_class($sram,from_lanes) -path_delay max
  }

  # The read strobe's output budget that the top leaves each lane: the time after the lane's
  # mean clock by which sd_pull must leave its last cell, as the lane's constraints count it
  set strobe_targets {}
  foreach sram $srams {
    lappend strobe_targets {*}$sram_class($sram,from_lanes)
  }
  foreach lane $lanes {
    lassign [worst -through [get_pins $lane/[setting WINDOW_STROBE_PIN]] -to $strobe_targets -path_delay max] slack end
    if {$slack eq ""} {
      fail "no timed path from the read strobe of $lane"
    }
    set last ""
    foreach point [get_property $end points] {
      if {[string first "$lane/" [get_full_name [get_property $point pin]]] == 0} {
        set last $point
      }
    }
    set required [expr {[get_property $last arrival] + $slack}]
    set budget [expr {$period + $register_late($lane) - $setup_uncertainty - $required}]
    emit strobe_budget $lane [ns $budget] [ns $slack] [get_full_name [get_property $last pin]] [ends_of $end]
  }
}

# The lane's ports by budget, the strip data apart
if {$level eq "lane"} {
  foreach {group side ports} [list strip_data -from [get_ports {sd_data[*]}] \
      registered_inputs -from [get_ports {rst_n sd_start cfg_budget[*] sd_valid cb_ready}] \
      outputs -to [all_outputs] sd_pull -to [get_ports sd_pull]] {
    foreach {check delay} {setup max hold min} {
      lassign [worst $side $ports -path_delay $delay] slack end
      emit lane_port $group $check [ns $slack] [ends_of $end]
    }
    show "lane ports $group" $side $ports -path_delay max
  }
}

# Failing endpoints by class
proc unit_of {instance} {
  if {[regexp {^(.*)/([^/]*)$} $instance -> block inner]} {
    regexp {\[(\d+)\]} $block -> index
    return "lane$index.[lindex [split $inner {.$\\}] 0]"
  }
  set parts [split $instance "."]
  if {[llength $parts] > 2 && [lindex $parts 0] eq "u_core"} {
    return [lindex $parts 1]
  }
  return [lindex [split $instance {.$\\}] 0]
}

proc class_of {end} {
  global level
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $finish]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  if {[llength [get_ports -quiet $end_name]] && ![llength [get_pins -quiet $end_name]]} {
    return "port out $end_name"
  }
  if {[llength [get_ports -quiet $start_name]] && ![llength [get_pins -quiet $start_name]]} {
    regsub {\[\d+\]$} $start_name {[*]} start_name
    return "port in $start_name"
  }
  if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
    return "crossing [get_name $launch] to [get_name $capture]"
  }
  set cell [get_cells -of_objects $finish]
  set pin [get_property $finish lib_pin_name]
  set unit [unit_of [get_full_name $cell]]
  if {[string match *gcp* [get_property $cell ref_name]]} {
    return "clock gate enable $unit"
  }
  if {$pin in {SCD SCE}} {
    return "scan $unit"
  }
  if {$pin eq "RESET_B"} {
    return "reset $unit"
  }
  if {[string match *_macro/* $end_name] && [string match *RM_IHPSG13* [get_property $cell ref_name]]} {
    regsub {\[\d+\]$} $pin "" pin
    return "sram $unit $pin"
  }
  set start_unit [unit_of [get_full_name [get_cells -of_objects $start]]]
  if {$start_unit ne $unit} {
    return "$unit from $start_unit"
  }
  return $unit
}

# Failing endpoints by class, and those within a margin of failing
foreach {check delay margin} [list setup max [setting WINDOW_SETUP_MARGIN] hold min [setting WINDOW_HOLD_MARGIN]] {
  set failing {}
  set near {}
  set worst_slack {}
  set worst_end {}
  set seen {}
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} continue
    set class [class_of $end]
    set key "$class [get_full_name [get_property $end endpoint]]"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    dict incr near $class
    if {$slack < 0} {
      dict incr failing $class
    }
    if {![dict exists $worst_slack $class] || $slack < [dict get $worst_slack $class]} {
      dict set worst_slack $class $slack
      dict set worst_end $class $end
    }
  }
  emit failing_total $check [tcl::mathop::+ 0 {*}[dict values $failing]] [ns $margin] [dict size $seen]
  foreach class [lsort [dict keys $near]] {
    set end [dict get $worst_end $class]
    set count 0
    if {[dict exists $failing $class]} {
      set count [dict get $failing $class]
    }
    emit failing $check $class $count [dict get $near $class] [ns [dict get $worst_slack $class]] [ends_of $end] [stages $end 3]
    if {$count} {
      show "$check class $class" -from [get_property $end startpoint] -to [get_property $end endpoint] -path_delay $delay
    }
  }
  lassign [worst -path_delay $delay] slack end
  emit worst $check [ns $slack] [ends_of $end]
}

# The lead as a variable: the SRAM clock pins held at their own arrivals as ideal latency,
# then moved earlier by a known step. The strip read must gain the step and the paths into
# the SRAMs lose it. Ideal latency on a pin drops the common path credit, which the first
# set shows against the propagated figures.
if {$level eq "chip"} {
  set step [setting WINDOW_LEAD_STEP]
  foreach {name shift} [list held 0.0 moved $step] {
    foreach sram $srams {
      set pin [get_pins $sram/A_CLK]
      set_clock_latency -max [expr {$late($sram) - $shift}] $pin
      set_clock_latency -min [expr {$early($sram) - $shift}] $pin
    }
    foreach lane $lanes {
      foreach sram $srams {
        lassign [worst -from [get_pins $sram/A_CLK] -through $strip_pins($lane) -path_delay max] slack end
        set lead_slack($name,$lane,$sram) $slack
      }
    }
    foreach sram $srams {
      foreach class [concat [dict keys [setting WINDOW_SRAM_CLASSES]] from_lanes] {
        set paths [list -to $sram_class($sram,$class)]
        if {$class eq "from_lanes"} {
          set paths [list -through $strobe_pins -to $sram_class($sram,$class)]
        }
        lassign [worst {*}$paths -path_delay max] slack end
        set lead_slack($name,$sram,$class) $slack
      }
    }
  }
  set off 0
  foreach key [array names lead_slack held,*] {
    set item [string range $key 5 end]
    set change [expr {$lead_slack(moved,$item) - $lead_slack($key)}]
    set expected [expr {[string match *u_lane,* $item] ? $step : -$step}]
    if {abs($change - $expected) > 0.002} {
      incr off
    }
    emit lead_step [string map {, " "} $item] [ns $lead_slack($key)] [ns $lead_slack(moved,$item)] [ns $change] [ns $expected]
  }
  if {$off} {
    fail "$off items do not follow the SRAM clock lead one for one"
  }
  unset_clock_latency $sram_clocks
}

set fd [open $result_file w]
puts $fd [join $results "\n"]
close $fd
puts "window: $level $corner done, [llength $results] lines in $result_file"
