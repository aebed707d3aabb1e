set stage_input $::env(RESULTS)/synth.v
source $::env(FLOW_COMMON)/open.tcl

set reports $::env(RESULTS)/reports
file mkdir $reports
file delete $reports/floorplan.txt
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}

proc json_dict {values} {
    set items {}
    dict for {key value} $values {
        lappend items "\"$key\": $value"
    }
    return "{[join $items {, }]}"
}

proc json_list {values} {
    return "\[[join $values {, }]\]"
}

proc write_figures {path figures} {
    set handle [open $path w]
    puts $handle $figures
    close $handle
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc run_floorplan_step {step figures} {
    set reports $::env(RESULTS)/reports
    write_figures $reports/floorplan_$step.json $figures
    exec python3 $::env(LEVEL_DIR)/floorplan.py $step $reports/floorplan_$step.json \
        $::env(RESULTS)/floorplan_$step.tcl $reports/floorplan.txt >@ stdout
}

# FIGURES FOR SIZING
# The top's own cells, its flops by master, the feeders' share of the flops, and the macros by master.
set cell_area 0.0
set cell_count 0
set flop_total 0
set feeder_flops 0
array set flop_count {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend macros [$master getName] $inst
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
    if {[string match DFFHQNx* [$master getName]]} {
        incr flop_count([$master getName])
        incr flop_total
        if {[string match $feeder_pattern [$inst getName]]} {
            incr feeder_flops
        }
    }
}

set flops {}
foreach name [lsort [array names flop_count]] {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt
    lappend flops [json_dict [list master "\"$name\"" count $flop_count($name) \
        area [master_area $name] scan_area [master_area SDFHx${drive}_ASAP7_75t_$vt]]]
}

proc macro_figures {macros master_name extra} {
    if {![dict exists $macros $master_name]} {
        error "floorplan: no instance of $master_name"
    }
    set instances {}
    foreach inst [dict get $macros $master_name] {
        if {![regexp {(\d+)} [$inst getName] -> port]} {
            error "floorplan: no port number in [$inst getName]"
        }
        lappend instances "\"[$inst getName]\": $port"
    }
    set master [[ord::get_db] findMaster $master_name]
    json_dict [concat [list width [microns [$master getWidth]] height [microns [$master getHeight]] \
        count [llength $instances] instances "{[join $instances {, }]}"] $extra]
}

# The tile's cells count by the area of its timing view, which is the tile's own cell area, less the
# tile's spare cells, which its final stage gives apart.
set tile_spare_area 0.0
foreach path $::env(MACRO_FIGURES) {
    if {[file rootname [file tail $path]] eq $tile_master} {
        set tile_spare_area [dict get [exec cat $path] spare_area_um2]
    }
}
set tile_cell_area [expr {[get_property [lindex [get_lib_cells */$tile_master] 0] area] - $tile_spare_area}]
set tile [macro_figures $macros $tile_master [list cell_area $tile_cell_area]]
set sram [macro_figures $macros $sram_master {}]

# The platform's M5 track pattern and the SRAM's pin width, which the SRAM columns are aligned to.
set sram_track [json_dict {offset 0.012 pitch 0.048 pin_width 0.024}]

set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set settings [json_dict [concat \
    [list utilization $floorplan_utilization growth $floorplan_growth aspect $floorplan_aspect \
        taps $floorplan_taps] $top_layout \
    [list core_margins [json_dict $core_margins] \
        pin_layers [json_dict [list horizontal "\"[dict get $pin_layers horizontal]\"" \
                                    vertical "\"[dict get $pin_layers vertical]\""]] \
        bump_pitch $bump_pitch bump_pad $bump_pad bump_layer "\"$bump_layer\""]]]

run_floorplan_step size [json_dict [list \
    cell_area $cell_area cell_count $cell_count flops [json_list $flops] \
    flop_count $flop_total feeder_flops $feeder_flops tile $tile sram $sram \
    site [json_dict [list width $site_width height $row_height]] \
    x_grid 0.432 sram_y_grid 2.16 sram_track $sram_track \
    tap_area [master_area $tap_cell] tap_distance $tap_distance settings $settings]]
source $::env(RESULTS)/floorplan_size.tcl

# OUTLINE AND TRACKS
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
# Tile and SRAM origins are on the site and pin-track grids, so mirrored copies keep their pins on track.
foreach {name x y orient} $macro_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}
foreach {name x y orient} $macro_places {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts [format "placed %-28s %-3s at (%.3f, %.3f)" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# SRAM PIN ACCESS
# The 128x64's M4 supply rails start 48 nm inside its pin edge. A via dropped onto a pin took its M4
# area patch into the array, onto a rail, and the first route of the taller SRAMs ended with 2,560
# violations there. M5 is blocked over the pin edge, so that each pin leaves on M4 and climbs outside.
set m5 [[$db getTech] findLayer M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] - [dbu [dict get $sram_pin_keepout inside]]}]
        set x1 [expr {[$box xMax] + [dbu [dict get $sram_pin_keepout outside]]}]
    } else {
        set x0 [expr {[$box xMin] - [dbu [dict get $sram_pin_keepout outside]]}]
        set x1 [expr {[$box xMin] + [dbu [dict get $sram_pin_keepout inside]]}]
    }
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# PINS
set tracks {}
set sizes {}
foreach {direction layer_name} $pin_layers {
    set layer [[$db getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$direction eq "vertical"} {
        lassign [$grid getGridPatternX 0] origin count step
        dict set sizes $direction [json_list [list [microns [$layer getWidth]] 0.4]]
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        dict set sizes $direction [json_list [list 0.4 [microns [$layer getWidth]]]]
    }
    dict set tracks $direction [json_dict [list offset [microns $origin] pitch [microns $step]]]
}
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [json_dict [list name "\"[$bterm getName]\""]]
}
set layout [exec cat $reports/floorplan_size_layout.json]
run_floorplan_step pins [json_dict [list \
    layout $layout ports [json_list $ports] settings $settings \
    tracks [json_dict $tracks] pin_size [json_dict $sizes]]]
source $::env(RESULTS)/floorplan_pins.tcl

# TAPS
# Rows are cut around every macro with its halo, so the gaps between the tile columns keep no rows
# and the channel between the tile rows keeps four, which tapcell taps like any other.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# CHANNEL BETWEEN THE TILE ROWS
# Its rows are for repeaters of the nets that cross the array on M7. A soft blockage keeps the placer's
# logic out, so that the channel, between tiles that shut M2 to M6 on both sides, does not crowd.
create_blockage -region $row_channel -soft

# FEEDER REGISTERS
# The deskew lines are regular shift registers. Each port's input, line and aligned registers are placed
# bit by bit in the rows of its band of the west strip, with rows left free between them for the
# selection logic, and kept FIRM. Left to itself the placer, which sees a bus of the same width on
# either side of a feeder, spreads the feeders over the north and south strips that the tiles' buses need.
set register_base {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set register_base [string map {\\ {}} [lindex [split [$inst getName] $] 0]] $inst
    }
}
set feeder_bits [llength [dict keys $register_base {u_feeder0.input_data\[*}]]
set feeder_depth [expr {[llength [dict keys $register_base {u_feeder0.line\[*}]] / $feeder_bits}]

proc feeder_registers {port} {
    global register_base feeder_bits feeder_depth
    set found {}
    for {set bit 0} {$bit < $feeder_bits} {incr bit} {
        set names [list "u_feeder$port.input_data\[$bit\]"]
        for {set entry 0} {$entry < $feeder_depth} {incr entry} {
            lappend names "u_feeder$port.line\[[expr {$entry * $feeder_bits + $bit}]\]"
        }
        lappend names "u_feeder$port.aligned_data\[$bit\]"
        foreach name $names {
            if {![dict exists $register_base $name]} {
                error "floorplan: no register $name"
            }
            lappend found [dict get $register_base $name]
        }
    }
    return $found
}

# The width that a flop will have once its scan twin replaces it.
proc scan_width {inst} {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] getWidth
}

proc first_free {x width spans} {
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x $high
                set moved 1
            }
        }
    }
    return $x
}

# Row pieces of the west strip, and the spans that taps already take in them.
set west_end [expr {round([lindex $tile_array 0] * $dbu)}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $west_end} {
        dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMax] <= $west_end} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}

lassign $feeder_rows register_rows free_rows
set row_step [$site getHeight]
set port 0
foreach band $feeder_bands {
    lassign $band low high
    set registers [feeder_registers $port]
    set next 0
    set used 0
    set index 0
    foreach y [lsort -integer [dict keys $rows]] {
        if {$y < round($low * $dbu) || $y + $row_step > round($high * $dbu)} continue
        set phase [expr {$index % ($register_rows + $free_rows)}]
        incr index
        if {$phase >= $register_rows} continue
        lassign [dict get $rows $y] x0 x1 orient
        set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        set x $x0
        incr used
        while {$next < [llength $registers]} {
            set inst [lindex $registers $next]
            set width [scan_width $inst]
            set x [first_free $x $width $spans]
            if {$x + $width > $x1} break
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + $width}]
            incr next
        }
        if {$next == [llength $registers]} break
    }
    if {$next < [llength $registers]} {
        error "floorplan: feeder $port places $next of [llength $registers] registers in its band"
    }
    puts [format "feeder %d: %d registers in %d rows from y = %.3f" $port $next $used $low]
    incr port
}

# POWER GRID
source $::env(LEVEL_DIR)/pdn.tcl

# BUMP SITES
# Feed points for the analysis of the top's drop, on this grid's straps of the bump layer.
set straps {VDD {} VSS {}}
set bump [[$db getTech] findLayer $bump_layer]
foreach net_name {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $bump} continue
            lappend centres [format %.3f [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]]
        }
    }
    dict set straps $net_name [json_list [lsort -unique -real $centres]]
}
run_floorplan_step bumps [json_dict [list layout $layout settings $settings straps [json_dict $straps]]]

report_design_area
write_db $::env(RESULTS)/1_floorplan.odb
