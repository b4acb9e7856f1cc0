# Lane floorplan: the tile SRAM along the north edge of the core, pins down towards the logic

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $micron)}]

# The tile SRAM is found by its master, whatever its instance is called
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_SRAM)} {
    lappend srams $inst
  }
}
if {[llength $srams] != 1} {
  utl::error FLW 901 "the lane needs one $::env(LANE_SRAM), the netlist has [llength $srams]"
}
set sram [lindex $srams 0]
set master [$sram getMaster]

# Centred on the site grid, flush with the top of the core. R0 leaves the pins on the
# south edge, facing the logic.
set free [expr {[$core dx] - [$master getWidth]}]
set x [expr {[$core xMin] + ($free / 2 / $site_width) * $site_width}]
set y [expr {[$core yMax] - [$master getHeight]}]
$sram setOrient R0
$sram setLocation $x $y
$sram setPlacementStatus FIRM
utl::info FLW 902 "[$sram getName] placed at ([expr {double($x) / $micron}], [expr {double($y) / $micron}]) R0"

# Scan flops in place of the plain ones, before the grid is built
source [file join [file dirname [info script]] scan_swap.tcl]
