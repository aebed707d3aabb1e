set design  $::env(DESIGN)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner only, every Vt flavour; the first file sets the time unit (ps).
read_liberty {*}$::env(SLOW_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS)

# Hardened blocks and SRAMs of a level that has them, after the cells so that the time unit stays ps.
if {[info exists ::env(SYNTH_MACRO_LIBS)] && [llength $::env(SYNTH_MACRO_LIBS)]} {
    read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}

# Flops stay LVT and have a scan twin of the same pins, so that the swap after the floorplan is one for one.
# DFFHQx4 (Q output), the falling-edge, set/reset and latch cells have none; SDF and ICG cells are placed
# by the scan step and the RTL. The small xp cells are barred for pin access, as in the kit's own flow.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQNx*_ASAP7* DFFASRHQNx1_ASAP7*
    DHLx*_ASAP7* DLLx*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*
    DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL
}

# SOURCES
set parameters {}
foreach setting $::env(RTL_PARAMS) {
    lappend parameters -parameter $setting
}
# A hardened block stays an instance with the ports of its RTL; its Liberty, if read, times it.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach block $::env(SYNTH_BLACKBOXES) {
        lappend parameters -blackbox $block
    }
}
read_rtl -top $design {*}$parameters {*}$::env(RTL_FILES)

# HIERARCHY
# For a breakdown by unit, every module keeps its border, with logic still optimised over the borders so
# that the figures stay near those of the flat netlist; the flow's own netlist is flat.
set keep_hierarchy [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY) eq "1"}]
if {$keep_hierarchy} {
    set_keep_hierarchy -all -across
}

# RESETS
if {[llength $::env(RTL_RESETS)]} {
    set_reset_inputs $::env(RTL_RESETS)
}

# REGISTERS
# Registers pair by name with the RTL, including constant and equal ones, and hold the same polarity,
# so that the equivalence and RTL checks at sign-off can follow every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $design

# CLOCK GATES
# Instantiated gates are kept anyway; dont_touch also holds any that a constant enable would remove.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the depth of the tree to come must
# not count at the ports: a zero network latency says so, and the tree still counts behind gates.
set_clock_latency 0 [all_clocks]

# SLVT is held near 25% of the cells by pricing its leakage, to leave room for repair within the
# specification's 35%.
set_layout_estimate -figures {leak_price 0.25}

# The goal of area pays less for the last picoseconds, which layout repair meets anyway: 2.3% fewer cells
# on the tile at the same clock estimate (run record Tile area and power recovery).
synthesize -goal area -effort $::env(SYNTH_EFFORT) -stages $reports/stages

# REPORTS
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 50 -format end > $reports/endpoints.txt
report_checks -path_count 10 > $reports/paths.txt
report_cell_usage -flat > $reports/cells.txt
report_check_types > $reports/limits.txt
report_self_check > $reports/self_check.txt
write_register_record $reports/registers.tsv
if {$keep_hierarchy} {
    report_cell_usage > $reports/cells_by_module.txt
    report_power > $reports/power.txt
}

write_netlist -flat $netlist
