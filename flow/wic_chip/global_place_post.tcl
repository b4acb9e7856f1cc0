# After global placement: the scan chains stitched by place, then the spare gates

set chip_flow_dir [file dirname [info script]]
source $chip_flow_dir/scan_stitch.tcl
source $chip_flow_dir/spares.tcl
