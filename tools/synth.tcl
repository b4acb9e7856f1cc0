# Synthesis of one level. Inputs come from the environment:
#   SYN_TOP, SYN_SOURCES, SYN_SDC, SYN_SDC_DIR, SYN_LIBS (cells first, macros last),
#   SYN_LEFS, SYN_DONT_USE, SYN_OUT (folder), SYN_THREADS, SYN_BY_MODULE (1: counts only)

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "synthesis: $name is not set"
  }
  return $::env($name)
}

set top [setting SYN_TOP]
set out [setting SYN_OUT]
set by_module [expr {[info exists ::env(SYN_BY_MODULE)] && $::env(SYN_BY_MODULE)}]
file mkdir $out
set_thread_count [setting SYN_THREADS]

# Libraries at the slow corner; the first file sets the units
foreach lib [setting SYN_LIBS] {
  read_liberty $lib
}
set_dont_use -quiet [setting SYN_DONT_USE]
foreach lef [setting SYN_LEFS] {
  read_lef $lef
}

# Registers keep their names and stored values, so that the sign-off's RTL comparison
# pairs them; constant and equal ones stay too
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A second build keeps the modules, only to count cells by module
if {$by_module} {
  set_keep_hierarchy -all
}

read_rtl -top $top {*}[setting SYN_SOURCES]
read_sdc -read_dir [setting SYN_SDC_DIR] [setting SYN_SDC]

# Instantiated clock gates stay, also one whose enable is constant
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ sg13g2_*gcp_*}]
puts "synthesis: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

if {$by_module} {
  synthesize
  report_cell_usage > $out/cells_by_module.rpt
  exit
}

synthesize -stages $out/stages
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
