# wic_chip, functional mode

# Mode
# Test mode is off in normal operation.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(CHIP_SCAN_FREE)]} {
  # Scan shift is off too. The layout flow (CHIP_SCAN_FREE) leaves scan_en
  # free instead, so that the shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# Core clock
create_clock -name sys_clk -period 11.764 [get_ports sys_clk]
set_clock_uncertainty -setup 0.353 [get_clocks sys_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sys_clk]

# Strip read
# Until the tree is built, the strip SRAMs' clock pins are planned 1.8 ns
# early, and the tree is built to that. Their read takes 9.4 ns of the period
# at the slow corner, which leaves too little for the bank muxes and the wires
# to the lanes, while the paths into them have over 4 ns to spare. The lanes'
# clock pins get no latency of their own, since the lane's timing view
# carries its tree's insertion. The timer already takes that off the ideal
# clock at those pins, and the tree builder balances against it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -1.8 [get_pins u_core.u_strip_buf.u_strip_p*.u_macro/A_CLK]
}

# Pixel port
create_clock -name pix_clk -period 47.058 [get_ports pix_clk]
set_clock_uncertainty -setup 1.412 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

set_input_delay -clock pix_clk -max 9.0 [get_ports {pix_d[*]}]
set_input_delay -clock pix_clk -min 2.0 [get_ports {pix_d[*]}]
set_input_delay -clock pix_clk -clock_fall -add_delay -max 9.0 [get_ports {pix_d[*]}]
set_input_delay -clock pix_clk -clock_fall -add_delay -min 2.0 [get_ports {pix_d[*]}]
set_input_delay -clock pix_clk -max 9.0 [get_ports {pix_lval pix_fval}]
set_input_delay -clock pix_clk -min 2.0 [get_ports {pix_lval pix_fval}]

# Stream link
create_clock -name lnk_clk -period 20.0 [get_ports lnk_clk]
set_clock_uncertainty -setup 0.6 [get_clocks lnk_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lnk_clk]

# lnk_clk leaves on the lnk_fclk pad without inversion, from the branch that clocks the output flops.
create_generated_clock -name lnk_fclk -source [get_ports lnk_clk] -divide_by 1 [get_ports lnk_fclk]
set_clock_uncertainty -setup 0.6 [get_clocks lnk_fclk]
set_clock_uncertainty -hold 0.05 [get_clocks lnk_fclk]

set_input_delay -clock lnk_clk -max 9.0 [get_ports lnk_ready]
set_input_delay -clock lnk_clk -min 0.0 [get_ports lnk_ready]

# The formatter samples a full period after the launching edge and needs 2 ns of hold after it, at the pins.
set_output_delay -clock lnk_fclk -max 8.0 [get_ports {lnk_d[*] lnk_valid}]
set_output_delay -clock lnk_fclk -min -2.0 [get_ports {lnk_d[*] lnk_valid}]

# SPI
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

set_input_delay -clock spi_sclk -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Clock domain crossings
# The four input clocks are asynchronous. Every path between two of them
# passes a two-stage synchroniser (Gray pointers, handshake toggles) or is
# data held stable under such a handshake. One core period bounds the skew
# between Gray bits and the settling of held data, and has no hold meaning.
foreach {launch capture} {
  pix_clk sys_clk  sys_clk pix_clk
  lnk_clk sys_clk  sys_clk lnk_clk
  spi_sclk sys_clk  sys_clk spi_sclk
} {
  set_max_delay 11.764 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Reset
# sys_rst_n is asserted asynchronously and released through a synchroniser
# in each domain. The bound keeps its arrival at the synchronisers within
# one core period.
set_max_delay 11.764 -ignore_clock_latency -from [get_ports sys_rst_n]
set_false_path -hold -from [get_ports sys_rst_n]

# Status outputs
# sys_frame_done, sys_error and spi_irq are levels that the board reads
# without a clock. The bound keeps a change at the pin within two core
# periods, through the pad and its 10 pF.
set_max_delay 23.5 -ignore_clock_latency -to [get_ports {sys_frame_done sys_error spi_irq}]
set_false_path -hold -to [get_ports {sys_frame_done sys_error spi_irq}]

# Scan ports
# scan_in carries nothing in functional mode and is timed against sys_clk in
# shift mode. Here it is bounded like the status pins. Each scan_out pad takes
# its chain's bit through an AND with scan_en, which the case analysis above
# holds low, so the pins are constant in this mode.
set_max_delay 11.764 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
if {[info exists ::env(CHIP_SCAN_FREE)]} {
  # With scan_en free in the layout flow the scan outputs switch, and they are
  # bounded like the status pins.
  set_max_delay 23.5 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# Propagated clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
