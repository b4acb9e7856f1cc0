# Coder lane, scan shift mode: clk at 40 ns, scan enable and test mode on
set lane_mode shift
source [file join [file dirname [info script]] wic_lane.sdc]
