# Lane power grid. The TopMetal1 straps and ring sides are the lane's supply pins; the top
# joins them from TopMetal2.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core: ring, Metal1 followpins, TopMetal1 straps
define_pdn_grid -name grid -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid grid -layers {Metal5 TopMetal1} -widths 3.0 -spacings 2.0 -core_offsets 1.5
add_pdn_stripe -grid grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid grid -layers {Metal5 TopMetal1}

# Tile SRAM: Metal5 straps across its upright Metal4 supply pins. Pairs every 12 um reach
# VDD! (lower 38.8 um) and VDDARRAY! (the rest) with two straps each.
define_pdn_grid -name sram -macro -cells $::env(LANE_SRAM) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
