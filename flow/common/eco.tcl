set clock_tree_built 1
set extracted 1
set stage_input $::env(RESULTS)/5_2_route.odb
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/recover.tcl

set reports $::env(RESULTS)/reports
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# VIOLATIONS ON EXTRACTED WIRES
# The short scan paths from one flop to the next come out a few ps faster than on the global routes,
# so hold is met again here, on the routed database, with the touched nets routed again. No SLVT
# cell is added, so the share stays as the global routes left it.
proc routed_violations {} {
    return [format "setup %.1f ps (%d ends), hold %.1f ps (%d ends)" \
        [worst_slack -max -scene slow] [llength [find_timing_paths -path_delay max -scene slow -slack_max 0 -group_path_count 100000]] \
        [worst_slack -min -scene fast] [llength [find_timing_paths -path_delay min -scene fast -slack_max 0 -group_path_count 100000]]]
}
set before [routed_violations]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_routed $setup_margin $hold_margin
# The recovery is timed in the functional mode, with scan_en held at 0 as sign-off holds it. With
# scan_en free, as the flow's repairs time the tile, it kept 5 ps where the functional mode read -1.6 ps.
if {[info exists vt_recovery_keep]} {
    set_case_analysis 0 [get_ports scan_en]
    recover_vt $vt_recovery_keep
    unset_case_analysis [get_ports scan_en]
}
set after [routed_violations]
set handle [open $reports/eco.txt w]
puts $handle "before: $before"
puts $handle "after:  $after"
close $handle
puts "eco before: $before"
puts "eco after:  $after"
check_antennas -report_file $reports/antenna.rpt

write_db $::env(RESULTS)/5_3_eco.odb
