# Before global route: the router's layer adjustments, then the diodes at the lanes' edges
#
# The stock flow sources FASTROUTE_TCL only at the floorplan, where the
# placer would read the adjustments too, so they are set here instead.

set chip_flow_dir [file dirname [info script]]
source $chip_flow_dir/fastroute.tcl
source $chip_flow_dir/lane_diodes.tcl
