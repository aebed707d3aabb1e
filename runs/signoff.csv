name,figure,value
gvd_tile,bench_cycles,4007
gvd_tile,bench_port_bits_per_cycle,8
gvd_tile,cell_area_um2,7915.13
gvd_tile,core_area_um2,11874.9
gvd_tile,die_area_um2,12135.2
gvd_tile,excepted_endpoints,0
gvd_tile,exceptions,1
gvd_tile,hold_slack_ns,0.015459
gvd_tile,period_ns,0.889
gvd_tile,power_mw,39.7135
gvd_tile,setup_slack_ns,0.037899
gvd_tile,synth_cells,50954
gvd_tile,timed_endpoints,19812
gvd_tile,wire_length_um,301199
gvd_tile_eco,bench_cycles,4007
gvd_tile_eco,bench_port_bits_per_cycle,8
gvd_tile_eco,cell_area_um2,7915.13
gvd_tile_eco,core_area_um2,11874.9
gvd_tile_eco,die_area_um2,12135.2
gvd_tile_eco,excepted_endpoints,0
gvd_tile_eco,exceptions,1
gvd_tile_eco,hold_slack_ns,0.012306
gvd_tile_eco,period_ns,0.889
gvd_tile_eco,power_mw,39.7278
gvd_tile_eco,setup_slack_ns,0.037901
gvd_tile_eco,synth_cells,50317
gvd_tile_eco,timed_endpoints,19842
gvd_tile_eco,wire_length_um,301617
gvd_top,bench_cycles,9460
gvd_top,bench_port_bits_per_cycle,8
gvd_top,cell_area_um2,5155.34
gvd_top,core_area_um2,112644
gvd_top,die_area_um2,114239
gvd_top,excepted_endpoints,1504
gvd_top,exceptions,49
gvd_top,hold_slack_ns,0.009244
gvd_top,max_delays_ns,0.889
gvd_top,period_ns,0.889
gvd_top,power_mw,383.297
gvd_top,setup_slack_ns,0.075523
gvd_top,synth_cells,20773
gvd_top,timed_endpoints,43744
gvd_top,wire_length_um,442162
gvd_top_eco,bench_cycles,9460
gvd_top_eco,bench_port_bits_per_cycle,8
gvd_top_eco,cell_area_um2,5155.34
gvd_top_eco,core_area_um2,112644
gvd_top_eco,die_area_um2,114239
gvd_top_eco,excepted_endpoints,1504
gvd_top_eco,exceptions,49
gvd_top_eco,hold_slack_ns,0.009244
gvd_top_eco,max_delays_ns,0.889
gvd_top_eco,period_ns,0.889
gvd_top_eco,power_mw,383.412
gvd_top_eco,setup_slack_ns,0.076164
gvd_top_eco,synth_cells,20773
gvd_top_eco,timed_endpoints,43744
gvd_top_eco,wire_length_um,442162
