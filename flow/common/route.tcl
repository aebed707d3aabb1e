set clock_tree_built 1
set stage_input $::env(RESULTS)/4_cts.odb
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/vt.tcl

set reports $::env(RESULTS)/reports
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
# One reserve for every layer, or a reserve for each layer named.
if {[llength $route_adjustment] == 1} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
} else {
    foreach {layer reserve} $route_adjustment {
        set_global_routing_layer_adjustment $layer $reserve
    }
}
global_route -congestion_report_file $reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
limit_slvt $slvt_share global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
stage_report grt
write_db $::env(RESULTS)/5_1_grt.odb

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations

write_db $::env(RESULTS)/5_2_route.odb
