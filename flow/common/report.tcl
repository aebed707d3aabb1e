# Timing and area of a stage: a full report and one summary line for the run table.
proc stage_report {stage} {
    set reports $::env(RESULTS)/reports
    file mkdir $reports
    set block [ord::get_db_block]

    set cell_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    set cell_area [expr {$cell_area / $dbu / $dbu}]

    set setup [worst_slack -max -scene slow]
    set setup_tns [total_negative_slack -max -scene slow]
    set hold [worst_slack -min -scene fast]
    set hold_tns [total_negative_slack -min -scene fast]

    set summary [format "stage=%s setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f hold_tns_ps=%.1f cell_area_um2=%.1f cells=%d utilization_pct=%.1f slvt_pct=%.1f" \
        $stage $setup $setup_tns $hold $hold_tns $cell_area $cells $utilization [expr {100.0 * $slvt / $cells}]]
    puts $summary
    set handle [open $reports/$stage.summary w]
    puts $handle $summary
    close $handle

    tee -file $reports/$stage.timing.txt {
        report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    tee -append -file $reports/$stage.timing.txt {
        report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1
    }
    tee -file $reports/$stage.limits.txt {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    report_failing_endpoints $reports/$stage.failing.tsv
}
