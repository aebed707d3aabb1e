# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Shift runs at 10 ns with scan_en timed as an input. The scan ports come straight from the top's
# pins, whose budget is 2.0 ns, plus up to 0.5 ns of the top's route to the tile. The functional
# ports keep their functional budgets.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set input_budget 240
set output_budget 565
set scan_budget 2500

# scan
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# samples
set_input_delay {*}$core -max $input_budget [get_ports {smp_valid smp_data*}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_data*}]

# decisions and decoded bytes
set_output_delay {*}$core -max $output_budget [get_ports {dec_valid dec_symbol* dat_valid dat_byte*}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_symbol* dat_valid dat_byte*}]

# register port
set_input_delay {*}$core -max $input_budget [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -min 0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$core -max $output_budget [get_ports {cfg_rvalid cfg_rdata* cfg_status*}]
set_output_delay {*}$core -min 0 [get_ports {cfg_rvalid cfg_rdata* cfg_status*}]

# reset, synchronized by the top
set_input_delay {*}$core -max $input_budget [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
