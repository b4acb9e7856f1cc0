name,figure,value
wic_lane,bench_tile_cycles,2015
wic_lane,cell_area_um2,161890
wic_lane,core_area_um2,261216
wic_lane,die_area_um2,379776
wic_lane,excepted_endpoints,0
wic_lane,exceptions,4
wic_lane,hold_slack_ns,0.060996
wic_lane,period_ns,11.764
wic_lane,power_mw,7.122
wic_lane,setup_slack_ns,0.294615
wic_lane,synth_cells,7458
wic_lane,timed_endpoints,9446
wic_lane,wire_length_um,407851
