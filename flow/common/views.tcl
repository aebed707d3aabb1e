# One corner a session: with both loaded, the fast view would carry the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libs [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
set suffix [dict get {slow ss typical tt fast ff} $corner]
set final $::env(RESULTS)/final

source $::env(PNR_HOOKS)

# LIBRARIES
foreach lib $::env($libs) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
set macro_libs [dict get {slow MACRO_SLOW_LIBS typical MACRO_TYPICAL_LIBS fast MACRO_FAST_LIBS} $corner]
if {[info exists ::env($macro_libs)]} {
    foreach lib $::env($macro_libs) {
        read_liberty $lib
    }
}
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}
read_db $::env(RESULTS)/final.odb

# PARASITICS
source $::env(RC_TCL)
extract_for_timing

# CONSTRAINTS
# The view is timed without the input driver: the top adds its own, and a driver here would be
# counted into every arc of the model.
set clock_tree_built 1
set view_sdc $final/$::env(DESIGN).view.sdc
set source [open $::env(SDC_FUNC)]
set sink [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sink $line
    }
}
close $source
close $sink
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -cell_name $::env(DESIGN) -library_name $::env(DESIGN)_$suffix $final/$::env(DESIGN)_$suffix.lib

# A view whose minimum period is over the clock's comes from a level that misses setup, and fails
# the top's min_period check at every instance.
tee -file $::env(RESULTS)/reports/views_$suffix.txt {report_clock_min_period}
