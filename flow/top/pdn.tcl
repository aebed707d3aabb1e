# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and M5/M6 straps in the strips, cut at the macros; M7 straps run over everything
# and land on the tiles' M6 pins; M8 and M9 form the mesh, and M9 carries the top's supply pins.
# The M2 rail caps every V1 of the grid, as in the tile.
define_pdn_grid -name top -voltage_domains CORE -pins $bump_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid top -layer $layer -width $rail_width -followpins
}
# The M6 pair is centred in the channel between the tile rows, whose rails it feeds through the short
# M5 straps there. At a quarter pitch, one strap of the pair met the upper tiles' halo and was cut to
# a sliver, which left the channel's VDD rails fed only from their ends.
set channel_middle [expr {([lindex $row_channel 1] + [lindex $row_channel 3]) / 2}]
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pair_half [expr {([dict get $strap_width M6] + [dict get $strap_spacing M6]) / 2}]
set strap_offset [dict create M5 [expr {[dict get $strap_pitch M5] / 4}] \
    M6 [expr {fmod($channel_middle - $pair_half - $core_bottom, [dict get $strap_pitch M6])}]]
foreach layer {M5 M6} {
    add_pdn_stripe -grid top -layer $layer -width [dict get $strap_width $layer] \
        -spacing [dict get $strap_spacing $layer] -pitch [dict get $strap_pitch $layer] \
        -offset [dict get $strap_offset $layer]
}
foreach layer {M7 M8 M9} {
    set pitch [dict get $strap_pitch $layer]
    add_pdn_stripe -grid top -layer $layer -width [dict get $strap_width $layer] \
        -pitch $pitch -offset [expr {$pitch / 4}]
}

# Via arrays above M6 are spaced out, because the default arrays break the kit's cut spacing.
foreach lower [lrange $rail_layers 0 end-1] upper [lrange $rail_layers 1 end] {
    add_pdn_connect -grid top -layers [list $lower $upper]
}
add_pdn_connect -grid top -layers [list [lindex $rail_layers end] M5]
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch [dict get $cut_pitch M7]
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8]

# TILES
# The core grid's M7 straps cross every tile and drop onto its M6 supply pins.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]

# SRAMS
# A mesh of its own over each SRAM, from M5 straps across its M4 supply pins up to M7, where the core
# grid's M8 straps cross it. With 0.12 um M5 straps joined only to the core's M6 straps 10.8 um apart,
# the SRAMs' supply pins read a drop of 6.3% on VDD, and 3.4% with this mesh.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
set below M4
foreach {layer strap} $sram_straps {
    add_pdn_stripe -grid srams -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [expr {[dict get $strap pitch] / 4}]
    if {[dict exists $cut_pitch $below]} {
        add_pdn_connect -grid srams -layers [list $below $layer] -cut_pitch [dict get $cut_pitch $below]
    } else {
        add_pdn_connect -grid srams -layers [list $below $layer]
    }
    set below $layer
}
add_pdn_connect -grid srams -layers [list $below M8] -cut_pitch [dict get $cut_pitch $below]

pdngen
