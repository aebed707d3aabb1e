name,figure,value
gvd_tile,bench_cycles,4007
gvd_tile,bench_port_bits_per_cycle,8
gvd_tile,cell_area_um2,9289.69
gvd_tile,core_area_um2,14034.6
gvd_tile,die_area_um2,14317.8
gvd_tile,excepted_endpoints,0
gvd_tile,exceptions,1
gvd_tile,hold_slack_ns,0.015381
gvd_tile,period_ns,0.889
gvd_tile,power_mw,45.9523
gvd_tile,setup_slack_ns,0.03174
gvd_tile,synth_cells,63784
gvd_tile,timed_endpoints,19820
gvd_tile,wire_length_um,395209
gvd_top,bench_cycles,9460
gvd_top,bench_port_bits_per_cycle,8
gvd_top,cell_area_um2,5035.68
gvd_top,core_area_um2,133857
gvd_top,die_area_um2,135595
gvd_top,excepted_endpoints,1504
gvd_top,exceptions,49
gvd_top,hold_slack_ns,0.009893
gvd_top,max_delays_ns,0.889
gvd_top,period_ns,0.889
gvd_top,power_mw,433.353
gvd_top,setup_slack_ns,0.071338
gvd_top,synth_cells,20718
gvd_top,timed_endpoints,43744
gvd_top,wire_length_um,451374
