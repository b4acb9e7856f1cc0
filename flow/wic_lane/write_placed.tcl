# Lane as DEF, and a netlist for the equivalence check. The check holds scan_en low, so
# its copy drops what only shifting uses: the scan outputs, and the lockup latches, which the
# RTL has no partner for and whose loads are wired to the latches' inputs instead.
read_db $env(LANE_ODB)
write_def $env(LANE_DEF)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} continue
  if {![string match sg13g2_dllrq* [[$latch getMaster] getName]]} continue
  set input [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $latch} {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $latch
  odb::dbNet_destroy $output
}
write_verilog $env(LANE_NETLIST)
