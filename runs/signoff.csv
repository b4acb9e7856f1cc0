name,figure,value
wic_chip,bench_lane_tile_cycles,2124
wic_chip,bench_sustained_tiles,128
wic_chip,cell_area_um2,165227
wic_chip,core_area_um2,7.11464e+06
wic_chip,die_area_um2,1.17649e+07
wic_chip,excepted_endpoints,382
wic_chip,exceptions,18
wic_chip,hold_slack_ns,0.030276
wic_chip,max_delays_ns,35.264
wic_chip,period_ns,11.764
wic_chip,power_mw,34.8076
wic_chip,setup_slack_ns,0.147386
wic_chip,synth_cells,5901
wic_chip,timed_endpoints,13462
wic_chip,wire_length_um,1.39128e+06
wic_chip_link_reset,bench_lane_tile_cycles,2124
wic_chip_link_reset,bench_sustained_tiles,128
wic_chip_link_reset,cell_area_um2,158063
wic_chip_link_reset,core_area_um2,7.11464e+06
wic_chip_link_reset,die_area_um2,1.17649e+07
wic_chip_link_reset,excepted_endpoints,388
wic_chip_link_reset,exceptions,20
wic_chip_link_reset,hold_slack_ns,0.055725
wic_chip_link_reset,max_delays_ns,35.264
wic_chip_link_reset,period_ns,11.764
wic_chip_link_reset,power_mw,47.7601
wic_chip_link_reset,setup_slack_ns,0.464937
wic_chip_link_reset,synth_cells,5830
wic_chip_link_reset,timed_endpoints,13311
wic_chip_link_reset,wire_length_um,1.28469e+06
wic_chip_tile_crc,bench_lane_tile_cycles,2124
wic_chip_tile_crc,bench_sustained_tiles,128
wic_chip_tile_crc,cell_area_um2,158063
wic_chip_tile_crc,core_area_um2,7.11464e+06
wic_chip_tile_crc,die_area_um2,1.17649e+07
wic_chip_tile_crc,excepted_endpoints,388
wic_chip_tile_crc,exceptions,20
wic_chip_tile_crc,hold_slack_ns,0.055725
wic_chip_tile_crc,max_delays_ns,35.264
wic_chip_tile_crc,period_ns,11.764
wic_chip_tile_crc,power_mw,47.7601
wic_chip_tile_crc,setup_slack_ns,0.464937
wic_chip_tile_crc,synth_cells,5822
wic_chip_tile_crc,timed_endpoints,13308
wic_chip_tile_crc,wire_length_um,1.28317e+06
wic_lane,bench_tile_cycles,2015
wic_lane,cell_area_um2,162859
wic_lane,core_area_um2,261216
wic_lane,die_area_um2,379776
wic_lane,excepted_endpoints,0
wic_lane,exceptions,4
wic_lane,hold_slack_ns,0.070201
wic_lane,period_ns,11.764
wic_lane,power_mw,5.03916
wic_lane,setup_slack_ns,0.258427
wic_lane,synth_cells,7469
wic_lane,timed_endpoints,9482
wic_lane,wire_length_um,409817
