# Holds the placed lane and its flow settings to the floorplan and scan plan.
#
# Run in the router's Tcl from the project's root. The layout is LANE_ODB, or LANE_DEF with
# LANE_LEFS; the settings are those of LANE_CONFIG (default flow/wic_lane/config.mk). Each
# target prints a "floorplan:" line, and any miss makes the exit code 1. The placed DEF with
# sd_data[0] moved to the east edge failed the pin sides and nothing else.

# Plan: the specification's lane outline, section 10 and the integration notes
set plan_width 810.24
set plan_height 468.72
set plan_halo 40.0
set plan_utilisation 70.0
set plan_segments 4
set plan_balance 0.10
set plan_sram RM_IHPSG13_1P_64x64_c2_bm_bist
set plan_sides {
  left   {sd_* cfg_budget*}
  right  {cb_* st_*}
  bottom {clk rst_n test_mode scan_en scan_in* scan_out*}
}
set plan_signal_layers {Metal2 Metal3 Metal4 Metal5}
set plan_supply_layer TopMetal1

set failures 0
proc miss {text} {
  puts "floorplan: FAIL $text"
  incr ::failures
}
proc pass {text} {
  puts "floorplan: ok $text"
}

# Layout and settings
if {[info exists env(LANE_DEF)]} {
  foreach lef $env(LANE_LEFS) {
    read_lef $lef
  }
  read_def $env(LANE_DEF)
} else {
  read_db $env(LANE_ODB)
}
set config [expr {[info exists env(LANE_CONFIG)] ? $env(LANE_CONFIG) : "flow/wic_lane/config.mk"}]
set settings {}
set channel [open $config]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
proc setting {name} {
  if {![dict exists $::settings $name]} {
    miss "$::config sets no $name"
    return ""
  }
  return [dict get $::settings $name]
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [expr {$value / $::micron}]
}

# Outline, as planned and as the flow sets it
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - $plan_width) > 0.01 * $plan_width || abs($height - $plan_height) > 0.01 * $plan_height} {
  miss "die is $width x $height um, planned $plan_width x $plan_height"
} elseif {[llength [setting DIE_AREA]] != 4 || [lindex [setting DIE_AREA] 2] != $width
          || [lindex [setting DIE_AREA] 3] != $height} {
  miss "die is $width x $height um, DIE_AREA is [setting DIE_AREA]"
} else {
  pass "die $width x $height um"
}
lassign [setting CORE_AREA] core_left core_bottom core_right core_top

# Tile SRAM: R0, so its pins on its south edge face the logic rows below it, flush with the
# top of the core
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $plan_sram} {
    lappend srams $inst
  }
}
if {[llength $srams] != 1} {
  miss "[llength $srams] instances of $plan_sram, planned one"
  set sram ""
} else {
  set sram [lindex $srams 0]
  set box [[$sram getBBox] getBox]
  if {[$sram getOrient] ne "R0"} {
    miss "[$sram getName] stands in [$sram getOrient], planned R0 with its pins facing the logic"
  } elseif {abs([um [$box yMax]] - $core_top) > 0.001} {
    miss "[$sram getName] ends at y [um [$box yMax]] um, the core at $core_top"
  } else {
    pass "[$sram getName] in R0 along the north edge, pins down"
  }
}

# Keep-out: no row and no cell within the halo, and the flow set the same halo
set halo_setting [setting LANE_MACRO_HALO]
if {$halo_setting ne "" && $halo_setting != $plan_halo} {
  miss "LANE_MACRO_HALO is $halo_setting um, planned $plan_halo"
}
foreach value [setting MACRO_PLACE_HALO] {
  if {$value != $plan_halo} {
    miss "MACRO_PLACE_HALO is [setting MACRO_PLACE_HALO], planned $plan_halo in x and y"
    break
  }
}
if {$sram ne ""} {
  set reach [expr {round($plan_halo * $micron) - 1}]
  set keepout [odb::Rect [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  set rows 0
  foreach row [$block getRows] {
    if {[[$row getBBox] overlaps $keepout]} {
      incr rows
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {$inst ne $sram && [[[$inst getBBox] getBox] overlaps $keepout]} {
      incr cells
    }
  }
  if {$rows || $cells} {
    miss "$rows rows and $cells cells within $plan_halo um of [$sram getName]"
  } else {
    pass "no row or cell within $plan_halo um of [$sram getName]"
  }
}

# Utilisation of the rows by standard cells
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [[$row getBBox] area]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilisation [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
if {$utilisation > $plan_utilisation} {
  miss [format "utilisation %.1f%%, at most %.0f%%" $utilisation $plan_utilisation]
} else {
  pass [format "utilisation %.1f%% of %.0f um2 of rows" $utilisation [expr {$row_area / $micron / $micron}]]
}

# Pin sides: west and east pins lie beside the logic rows
set rows_top 0
foreach row [$block getRows] {
  set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
}
set wrong {}
set sided 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $plan_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    lappend wrong "$name (no planned side or no pin)"
    continue
  }
  set pin [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  switch $side {
    left   { set ok [expr {[$pin xMin] == [$die xMin] && [$pin yCenter] <= $rows_top}] }
    right  { set ok [expr {[$pin xMax] == [$die xMax] && [$pin yCenter] <= $rows_top}] }
    bottom { set ok [expr {[$pin yMin] == [$die yMin]}] }
  }
  if {!$ok} {
    lappend wrong "$name (planned $side)"
  } else {
    incr sided
  }
}
if {[llength $wrong]} {
  miss "pins off their side: [lrange $wrong 0 7][expr {[llength $wrong] > 8 ? " ..." : ""}]"
} else {
  pass "$sided pins on their sides"
}

# Layers: signal pins and the flow's routing layers up to Metal5, supply pins on TopMetal1
if {[setting MIN_ROUTING_LAYER] ne "Metal2" || [setting MAX_ROUTING_LAYER] ne "Metal5"} {
  miss "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], planned Metal2 to Metal5"
}
set layer_misses 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {($supply && $layer ne $plan_supply_layer) || (!$supply && $layer ni $plan_signal_layers)} {
        incr layer_misses
        if {$layer_misses <= 3} {
          miss "pin [$bterm getName] on $layer"
        }
      }
    }
  }
}
if {!$layer_misses} {
  pass "signal pins on Metal2 to Metal5, supply pins on $plan_supply_layer"
}

# Scan: each segment traced from scan_in[k] through buffers, inverters, scan flops and
# lockup latches to scan_out[k]
proc chain_next {net seen} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set out [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
        if {$out ne "NULL" && ![dict exists $seen $out]} {
          dict set seen $out 1
          lappend nets $out
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
set visited {}
for {set k 0} {$k < $plan_segments} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$k\] is missing or unconnected"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ended ""
  while {1} {
    set next [chain_next $net {}]
    if {[llength $next] != 1} {
      miss "segment $k splits or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set ended $item
      break
    }
    if {[dict exists $visited [$item getName]]} {
      miss "segment $k passes [$item getName] twice"
      break
    }
    dict set visited [$item getName] 1
    if {$kind eq "flop"} {
      incr length
      set last [$item getName]
    }
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      miss "segment $k stops at [$item getName]"
      break
    }
  }
  if {$ended ne "" && $ended ne "scan_out\[$k\]"} {
    miss "segment $k ends at $ended"
  }
  if {[string match *stage1* $last]} {
    miss "segment $k ends on a synchroniser's first stage, $last"
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set chained [tcl::mathop::+ {*}$lengths]
if {$chained != $scan_flops} {
  miss "$chained of $scan_flops scan flops are on the segments"
}
if {$longest == 0 || ($longest - $shortest) > $plan_balance * $longest} {
  miss "segments of $lengths flops, planned within [expr {round(100 * $plan_balance)}]%"
} elseif {$chained == $scan_flops} {
  pass "$plan_segments scan segments of $lengths flops hold all $scan_flops scan flops"
}

# The scan enable reaches every scan flop through a buffer tree within the kit's fanout of 8
set port [$block findBTerm scan_en]
set nets [expr {$port ne "NULL" && [$port getNet] ne "NULL" ? [list [$port getNet]] : {}}]
set reached 0
set widest 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && [$inst findITerm SCD] ne "NULL"} {
      incr reached
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$reached < $scan_flops || $widest > 8} {
  miss "scan_en reaches $reached of $scan_flops scan flops, up to $widest loads on a net"
} else {
  pass "scan_en reaches all $reached scan flops through buffers, at most $widest loads a net"
}

puts "floorplan: $failures misses"
exit [expr {$failures ? 1 : 0}]
