name,figure,value
gvd_tile,bench_cycles,4007
gvd_tile,bench_port_bits_per_cycle,8
gvd_tile,cell_area_um2,8398.33
gvd_tile,core_area_um2,12350.3
gvd_tile,die_area_um2,12615.8
gvd_tile,excepted_endpoints,0
gvd_tile,exceptions,1
gvd_tile,hold_slack_ns,0.01544
gvd_tile,period_ns,0.8
gvd_tile,power_mw,45.7671
gvd_tile,setup_slack_ns,0.010866
gvd_tile,synth_cells,53689
gvd_tile,timed_endpoints,19842
gvd_tile,wire_length_um,317612
gvd_top,bench_cycles,10702
gvd_top,bench_port_bits_per_cycle,8
gvd_top,cell_area_um2,5309.89
gvd_top,core_area_um2,118064
gvd_top,die_area_um2,119697
gvd_top,excepted_endpoints,1568
gvd_top,exceptions,49
gvd_top,hold_slack_ns,0.010011
gvd_top,max_delays_ns,0.8
gvd_top,period_ns,0.8
gvd_top,power_mw,436.604
gvd_top,setup_slack_ns,0.060914
gvd_top,synth_cells,20910
gvd_top,timed_endpoints,44221
gvd_top,wire_length_um,437241
