# wic_chip, scan capture mode

# Mode
# Between shift cycles the tester pulses sys_clk with test_mode high and
# scan_en low. The pixel, link and SPI domains then run on sys_clk through
# their own muxes and branches, so the functional crossings between them are
# timed paths of one clock, and every flop resets straight from sys_rst_n.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core clock, 25 MHz from the tester
create_clock -name sys_clk -period 40.0 [get_ports sys_clk]
set_clock_uncertainty -setup 1.2 [get_clocks sys_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sys_clk]

# Tester pins
# As in shift mode, the tester changes its inputs between 5 and 10 ns after
# each rising edge of sys_clk at the pins and strobes the outputs 10 ns before
# the next one (interface document, "Test timing").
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
