# CLOCK
create_clock -name clk_core -period 800 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# MODE
# Functional mode holds scan_en low: the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the tile's registers. Every tile input comes from a
# register of the top in the strip beside the tile's pins, so it arrives after that register's
# clock-to-output, its short route and the skew between the levels (240 ps). A tile output crosses up
# to four tile widths of strip to the top's next register, which took the top up to 554 ps at 800 ps
# (flat timing of the first build of the grade, tile 3's decisions into its feeder), so the top gets
# 565 ps and the tile keeps 800 - 27 - 565 = 208 ps for its own clock-to-output and route to the pin.
# The scan outputs feed the top's chains beside the pins.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set input_budget 240
set output_budget 565
set scan_output_budget 500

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

# scan
set_input_delay {*}$core -max $input_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_output_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
