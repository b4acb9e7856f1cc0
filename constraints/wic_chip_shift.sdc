# wic_chip, scan shift mode

# Mode
# In shift mode the tester holds test_mode and scan_en high. The clock muxes
# of the pixel, link and SPI domains then select sys_clk, and every flop
# resets straight from sys_rst_n.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Core clock, 25 MHz from the tester
create_clock -name sys_clk -period 40.0 [get_ports sys_clk]
set_clock_uncertainty -setup 1.2 [get_clocks sys_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sys_clk]

# Tester pins
# The tester changes its inputs between 5 and 10 ns after each rising edge of
# sys_clk at the pins (interface document, "Test timing"). The 5 ns covers the
# tree's latency of about 2.5 ns at the slow corner, against which an input
# that could change at the edge itself would fail hold at the scan inputs and
# removal at every reset pin.
set tester_inputs [get_ports {scan_in[*] sys_rst_n pix_d[*] pix_lval pix_fval lnk_ready spi_cs_n spi_mosi}]
set tester_outputs [get_ports {scan_out[*] lnk_d[*] lnk_valid lnk_fclk spi_miso}]
set_input_delay -clock sys_clk -max 10.0 $tester_inputs
set_input_delay -clock sys_clk -min 5.0 $tester_inputs
set_output_delay -clock sys_clk -max 10.0 $tester_outputs
set_output_delay -clock sys_clk -min 0.0 $tester_outputs

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Status outputs
# sys_frame_done, sys_error and spi_irq are levels that nobody samples on a
# clock. They keep the bound of functional mode.
set_max_delay 23.5 -ignore_clock_latency -to [get_ports {sys_frame_done sys_error spi_irq}]
set_false_path -hold -to [get_ports {sys_frame_done sys_error spi_irq}]

# Propagated clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
