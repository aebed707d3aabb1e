# Commands and options of the place-and-route tool's own, under the names that the flow's stage
# scripts call. Each stage sources this file first.

# PARASITICS
# Extraction annotates the timer only with -for_timing.
proc extract_for_timing {} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# REPAIR
proc set_repair_effort {level} {
    set_effort $level
}

# Setup and hold repair on extracted wires; the touched nets are routed again.
proc repair_routed {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
}

# POWER
# Placement and repair price the switching power of a test in which the inputs move at random; the
# setting lasts for the session, so each stage makes it again.
proc price_switching_power {} {
    set_power_test -vectorless
}

# REPORTS
# Each failing endpoint with the share of logic, wire and skew in its miss.
proc report_failing_endpoints {path} {
    report_failing_paths -format tsv -file $path
}
