# Power grid

# Supply pins
# Standard cells, the SRAMs (array and periphery both on VDD) and the lanes.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring on TopMetal1 and TopMetal2 is fed by the eight VDD and eight VSS
# pads, whose straps pad_supply.tcl draws once the grid stands. Straps on
# both top metals cross the core; Metal1 rails follow the rows. The ring's
# lines are 12 um wide: on TopMetal2 (south and north sides) they are 5 um
# apart, as the kit's rule TM2.bR asks beside a line wider than 5 um over a
# run of more than 50 um; TopMetal1 (west and east sides) has no such rule
# and keeps 3 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings {3.0 5.0} -core_offsets 6.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run upright on Metal4 over the whole height, and the
# periphery's VDD! also in short pieces along the pin edge. Metal5 straps
# cross them every 30 um, the first inside that edge band, and TopMetal1
# straps of the core grid meet the Metal5 straps.
set sram_pattern {RM_IHPSG13_.*}
define_pdn_grid -name sram -macro -cells $sram_pattern -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Lanes
# A lane's supply pins are TopMetal1 straps. The core grid's TopMetal1 straps
# are kept off the lanes by a blockage on that layer, and its TopMetal2
# straps pass over them and are joined to them by vias only.
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wic_lane"} continue
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu 1.0]
  odb::dbObstruction_create $block $top_metal1 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
define_pdn_grid -name lane -macro -cells {wic_lane} -voltage_domains CORE -halo 2.0
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
