name,figure,value
gvd_tile,bench_cycles,4007
gvd_tile,bench_port_bits_per_cycle,8
gvd_tile,cell_area_um2,9382.51
gvd_tile,core_area_um2,14062.1
gvd_tile,die_area_um2,14345.3
gvd_tile,excepted_endpoints,0
gvd_tile,exceptions,1
gvd_tile,hold_slack_ns,0.015415
gvd_tile,period_ns,0.889
gvd_tile,power_mw,46.4093
gvd_tile,setup_slack_ns,0.02388
gvd_tile,synth_cells,63784
gvd_tile,timed_endpoints,19820
gvd_tile,wire_length_um,402878
gvd_top,bench_cycles,9460
gvd_top,bench_port_bits_per_cycle,8
gvd_top,cell_area_um2,5211.27
gvd_top,core_area_um2,131631
gvd_top,die_area_um2,133355
gvd_top,excepted_endpoints,1504
gvd_top,exceptions,49
gvd_top,hold_slack_ns,0.009533
gvd_top,max_delays_ns,0.889
gvd_top,period_ns,0.889
gvd_top,power_mw,437.206
gvd_top,setup_slack_ns,0.084424
gvd_top,synth_cells,20697
gvd_top,timed_endpoints,43744
gvd_top,wire_length_um,465703
