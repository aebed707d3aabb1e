# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_fabric}]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs get 10% each way for the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {dec_valid* dec_symbol*}]
set_load 10 [get_ports {dat_valid* dat_data* cfg_in_ready cfg_out_valid cfg_out_data* scan_out*}]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers of each clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# CLK_CORE PORTS
# The functional ports keep their budgets in shift.
# samples, west edge
set_input_delay {*}$core -max 355 [get_ports {smp_valid* smp_data*}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid* smp_data*}]

# decisions, west edge
set_output_delay {*}$core -max 400 [get_ports {dec_valid* dec_symbol*}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid* dec_symbol*}]

# CLK_FABRIC PORTS
# decoded streams, east edge
set_input_delay {*}$fabric -max 1250 [get_ports dat_ready*]
set_input_delay {*}$fabric -min 0 [get_ports dat_ready*]
set_output_delay {*}$fabric -max 1250 [get_ports {dat_valid* dat_data*}]
set_output_delay {*}$fabric -min 0 [get_ports {dat_valid* dat_data*}]

# configuration, north edge
set_input_delay {*}$fabric -max 1375 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_input_delay {*}$fabric -min 0 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_output_delay {*}$fabric -max 1375 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_output_delay {*}$fabric -min 0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]

# SCAN PORTS
# Shift runs both clocks at 10 ns with scan_en timed as an input. Bit 71 is the chain of the top's
# clk_fabric flops, and every other bit belongs to clk_core. scan_en takes clk_core's arrival only:
# referred to clk_fabric as well, whose tree is some 400 ps shorter, it would be held against the core
# flops from the fabric edge and miss hold by that much. Its path into the fabric chain is static.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 71} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 2000 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[71]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[71]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[71]}]

# RESET PINS
# Both resets are asynchronous at their pins and enter through two-flop synchronizers. The bound keeps
# the wire from the pin to the first stage short, and hold has no meaning for an unrelated edge.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells {u_reset_ctrl.u_core_sync.capture_n*}]
set_false_path -hold -from [get_ports rst_core_n] -to [get_cells {u_reset_ctrl.u_core_sync.capture_n*}]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_fabric_n] -to [get_cells {u_reset_ctrl.u_fabric_sync.capture_n*}]
set_false_path -hold -from [get_ports rst_fabric_n] -to [get_cells {u_reset_ctrl.u_fabric_sync.capture_n*}]

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_fabric are asynchronous. Every path between them ends on the first stage of a
# two-flop synchronizer or on a register loaded only after a synchronized toggle. Each is bounded to one
# core period without clock latency, so that a changing value settles within a cycle of either clock,
# and its hold check is removed because the two edges have no fixed phase.

# Reset of each domain into the other, and the return paths that clear the sending ends.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_reset_ctrl.u_core_sync.rst_out_n*}] -to [get_cells {u_reset_ctrl.u_core_to_fabric.capture_n*}]
set_false_path -hold -from [get_cells {u_reset_ctrl.u_core_sync.rst_out_n*}] -to [get_cells {u_reset_ctrl.u_core_to_fabric.capture_n*}]
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_reset_ctrl.u_fabric_sync.rst_out_n*}] -to [get_cells {u_reset_ctrl.u_fabric_to_core.capture_n*}]
set_false_path -hold -from [get_cells {u_reset_ctrl.u_fabric_sync.rst_out_n*}] -to [get_cells {u_reset_ctrl.u_fabric_to_core.capture_n*}]
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_reset_ctrl.fabric_held_n*}] -to [get_cells {u_reset_ctrl.u_core_return.capture_n*}]
set_false_path -hold -from [get_cells {u_reset_ctrl.fabric_held_n*}] -to [get_cells {u_reset_ctrl.u_core_return.capture_n*}]
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_reset_ctrl.u_fabric_to_core.rst_out_n*}] -to [get_cells {u_reset_ctrl.u_fabric_return.capture_n*}]
set_false_path -hold -from [get_cells {u_reset_ctrl.u_fabric_to_core.rst_out_n*}] -to [get_cells {u_reset_ctrl.u_fabric_return.capture_n*}]

# FIFO word pointers in Gray code: one bit changes per step, and a bound no longer than the time
# between two steps keeps the synchronized value one of two neighbours. For write_gray the 800 ps bound
# equals the functional clk_core period; it holds because the write pointer steps at most once in eight
# clk_core cycles (a word is eight decoded bytes, at most one a cycle). The read pointer steps at most
# once in two clk_fabric cycles (5,000 ps in the functional mode).
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_fifo*.write_gray*}] -to [get_cells {u_fifo*.u_write_pointer_sync.capture*}]
set_false_path -hold -from [get_cells {u_fifo*.write_gray*}] -to [get_cells {u_fifo*.u_write_pointer_sync.capture*}]
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_fifo*.read_gray*}] -to [get_cells {u_fifo*.u_read_pointer_sync.capture*}]
set_false_path -hold -from [get_cells {u_fifo*.read_gray*}] -to [get_cells {u_fifo*.u_read_pointer_sync.capture*}]

# Configuration request and acknowledge toggles, one of each per agent.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_cfg_handler.request_toggle*}] -to [get_cells {u_agent*.u_request_sync.capture*}]
set_false_path -hold -from [get_cells {u_cfg_handler.request_toggle*}] -to [get_cells {u_agent*.u_request_sync.capture*}]
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_agent*.acknowledge_toggle*}] -to [get_cells {u_cfg_handler.u_acknowledge_sync.capture*}]
set_false_path -hold -from [get_cells {u_agent*.acknowledge_toggle*}] -to [get_cells {u_cfg_handler.u_acknowledge_sync.capture*}]

# The broadcast request word is held from before its toggle until the acknowledgement, so an agent
# loads it at least two core edges after it settled.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_cfg_handler.request_word*}] -to [get_cells {u_agent*.held_*}]
set_false_path -hold -from [get_cells {u_cfg_handler.request_word*}] -to [get_cells {u_agent*.held_*}]

# An agent's response word is held from before its acknowledge toggle until its next request, so the
# handler loads it at least two fabric edges after it settled.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_agent*.response_*}] -to [get_cells {u_cfg_handler.cfg_out_data*}]
set_false_path -hold -from [get_cells {u_agent*.response_*}] -to [get_cells {u_cfg_handler.cfg_out_data*}]
