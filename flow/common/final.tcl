set clock_tree_built 1
set stage_input $::env(RESULTS)/5_3_eco.odb
source $::env(FLOW_COMMON)/open.tcl

set final $::env(RESULTS)/final
file mkdir $final

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE AND HAND-OFF VIEWS
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
write_verilog $final/$::env(DESIGN).v
write_abstract_lef -bloat_occupied_layers $final/$::env(DESIGN).lef

# SPARE CELLS
# Their area is kept apart, so that a level above counts only the function's cells.
set spare_area 0.0
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        incr spare_cells
    }
}
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set handle [open $final/$::env(DESIGN).spares w]
puts $handle [format "spare_cells %d\nspare_area_um2 %.4f" $spare_cells [expr {$spare_area / $micron / $micron}]]
close $handle
