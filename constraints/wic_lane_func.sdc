# Coder lane, functional mode: clk at 11.764 ns, scan and test off
set lane_mode func
source [file join [file dirname [info script]] wic_lane.sdc]
