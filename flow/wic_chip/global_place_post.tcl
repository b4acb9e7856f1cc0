# After global placement: the scan chains stitched by place, the nets between
# synchroniser stages held, then the spare gates

set chip_flow_dir [file dirname [info script]]
source $chip_flow_dir/scan_stitch.tcl

# Synchroniser stages
# Repair may not buffer the net between a synchroniser's two stages: the
# first stage's output should settle into the second flop alone, and the
# scan chains run from the first stage to the second. The stitch has joined
# them by now, and placement's repair follows.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {![string match *stage1* [$inst getName]]} continue
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
  [$q getNet] setDoNotTouch 1
  incr held
}
utl::info FLW 972 "$held nets between synchroniser stages held from repair"

source $chip_flow_dir/spares.tcl
