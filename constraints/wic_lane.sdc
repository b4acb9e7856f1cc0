# Coder lane constraints for every mode. The mode files set lane_mode; the layout flow reads
# this file alone, with the test inputs free, so that repair sees the paths of both modes.

if {![info exists lane_mode]} {
  set lane_mode flow
}

# Clock
if {$lane_mode eq "shift"} {
  set period 40.0
  set setup_uncertainty 1.2
} else {
  set period 11.764
  set setup_uncertainty 0.353
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
if {$lane_mode eq "func"} {
  # Functional mode: the chip holds test_mode low at its pin
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan shift is off, so the scan flops take their functional data
  set_case_analysis 0 [get_ports scan_en]
} elseif {$lane_mode eq "shift"} {
  # Shift mode: the chip holds test_mode high at its pin
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: the scan flops take their scan data, and the clock gates are open
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads at the top. The lane's timing views leave the driver out (lane_view set),
# since the top times its own drivers into the view's arcs.
if {![info exists lane_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# Port budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Strip data. The top's strip SRAM launches it on the same edge: 9.1 ns clock to data at the
# slow corner, 9.55 ns with the 5% derate, 0.45 ns through the buffer and bank mux and
# 0.6 ns over about 2.6 mm of buffered wire, so it arrives 10.6 ns after the edge. The lane
# keeps 11.764 - 10.6 - 0.353 = 0.81 ns from pin to capture flop, setup included. The
# earliest change comes from a mux select, registered at the top beside the address.
set strip_data [get_ports {sd_data[*]}]
set_input_delay {*}$outside -max 10.6 $strip_data
set_input_delay {*}$outside -min 0.2 $strip_data

# Registered ports. Each of these paths runs between a register in the lane and one at the
# top. The top's part holds clock to output or setup, up to 2.6 mm of buffered wire (0.6 ns)
# and a level or two of selection (the grant, the packer's round robin), about 2 ns at the
# slow corner; 40% of the period leaves it room for a detour. The lane keeps 60% less
# uncertainty for its handshake decode (cb_ready into the payload FIFO, sd_start into the
# phase). Every input, strip data too, changes no earlier than a top register's clock to
# output at the fast corner and a buffer, 0.2 ns; outputs are held for the top's register,
# whose hold time is within the uncertainty.
set registered_delay [expr {0.4 * $period}]
set registered_inputs [get_ports {rst_n test_mode scan_en scan_in[*] sd_start cfg_budget[*] sd_valid cb_ready}]
set_input_delay {*}$outside -max $registered_delay $registered_inputs
set_input_delay {*}$outside -min 0.2 $registered_inputs
set registered_outputs [all_outputs]
set_output_delay {*}$outside -max $registered_delay $registered_outputs
set_output_delay {*}$outside -min 0.0 $registered_outputs
