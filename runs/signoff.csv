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
