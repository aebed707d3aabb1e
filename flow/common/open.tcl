source $::env(PNR_HOOKS)

# LIBRARIES
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# MACROS
# Hardened blocks and SRAMs of a level that has them. A view with a typical corner only is given for both.
foreach {variable corner} {MACRO_SLOW_LIBS slow MACRO_FAST_LIBS fast} {
    if {[info exists ::env($variable)]} {
        foreach lib $::env($variable) {
            read_liberty -corner $corner $lib
        }
    }
}
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# DESIGN
if {[string match *.odb $stage_input]} {
    read_db $stage_input
} else {
    read_verilog $stage_input
    link_design $::env(DESIGN)
}

# PARASITICS
# Behind the tree, the port budgets take the register nearest the mean clock arrival as their
# reference when the constraints are read, so the wires are estimated or extracted first.
source $::env(RC_TCL)
set_wire_rc -clock -layer M5
set_extraction_rules_file $::env(RCX_RULES)
if {![info exists clock_tree_built]} {
    set clock_tree_built 0
}
if {$clock_tree_built} {
    if {[info exists extracted] && $extracted} {
        extract_for_timing
    } else {
        estimate_parasitics -placement
    }
}

# CONSTRAINTS
# The flow times shift paths at the functional period, so that scan_en gets a buffer tree and the
# short paths from one scan flop to the next get hold repair. Sign-off holds scan_en low in func.
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

source $::env(LEVEL_DIR)/settings.tcl
if {[info exists effort]} {
    set_repair_effort $effort
}
if {[info exists power_driven] && $power_driven} {
    price_switching_power
}
