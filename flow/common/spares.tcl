# SPARE CELLS
# Groups of spare gates on a grid over each region that spare_pitch names. Every input of a group is
# held low by the group's own tie cell, so a metal-only change can take any gate by cutting its input
# off the tie net. The gates and tie nets are dont_touch, so that repair neither sizes nor removes them.
# The flops stay free: a dont_touch flop stops the clock tree builder.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# REGIONS
# The whole core, or the strips around a level's tile array and the channel between its tile rows. In
# the east strip the groups stand in the FIFO channel between the tiles and the SRAM column.
set core [$block getCoreArea]
lassign [list [expr {[$core xMin] / double($micron)}] [expr {[$core yMin] / double($micron)}] \
    [expr {[$core xMax] / double($micron)}] [expr {[$core yMax] / double($micron)}]] core_x0 core_y0 core_x1 core_y1
if {[info exists tile_array]} {
    lassign $tile_array array_x0 array_y0 array_x1 array_y1
}
set boxes {}
foreach {region pitch} $spare_pitch {
    switch $region {
        core { set box [list $core_x0 $core_y0 $core_x1 $core_y1] }
        west { set box [list $core_x0 $core_y0 $array_x0 $core_y1] }
        east { set box [list $array_x1 $core_y0 [expr {$array_x1 + [dict get $top_layout sram_gap]}] $core_y1] }
        south { set box [list $array_x0 $core_y0 $array_x1 $array_y0] }
        north { set box [list $array_x0 $array_y1 $array_x1 $core_y1] }
        channel { set box $row_channel }
        default { error "unknown spare region $region" }
    }
    lappend boxes $region $box $pitch
}

# FIXED CELLS BY ROW
# Groups in the regions that spare_firm names are held where the grid puts them, and the legalizer moves
# other cells out of their way; such a group starts past any fixed cell (a tap) that it would cover.
if {![info exists spare_firm]} {
    set spare_firm {}
}
set fixed_spans [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend fixed_spans $y [list [$box xMin] [$box xMax]]
    }
}

proc clear_of_fixed {x y width} {
    upvar fixed_spans fixed_spans
    if {![dict exists $fixed_spans $y]} {
        return $x
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [dict get $fixed_spans $y] {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set x $x1
                set moved 1
            }
        }
    }
    return $x
}

# GROUPS
set spare_count 0
set spare_area 0.0
set group_index 0
foreach {region box pitch} $boxes {
    lassign $box x0 y0 x1 y1
    lassign $pitch pitch_x pitch_y
    set columns [expr {max(1, int(($x1 - $x0) / $pitch_x))}]
    set rows [expr {max(1, int(($y1 - $y0) / $pitch_y))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]

    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set name "spare_${region}_$group_index"
            incr group_index
            set tie_net [odb::dbNet_create $block ${name}_tie]

            # Gates of the group side by side in one row, from the grid point eastwards
            set x [expr {round(($x0 + ($column + 0.5) * $step_x) * $micron / $site_width) * $site_width}]
            set y [expr {round(($y0 + ($row + 0.5) * $step_y) * $micron / $row_height) * $row_height}]
            set members [concat [list $spare_tie 1] $spare_group]
            foreach {master_name count} $members {
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} {
                    error "spare cell master $master_name not found"
                }
                for {set copy 0} {$copy < $count} {incr copy} {
                    set inst [odb::dbInst_create $block $master "${name}_[string tolower [lindex [split $master_name _] 0]]_$copy"]
                    if {$region in $spare_firm} {
                        set x [clear_of_fixed $x $y [$master getWidth]]
                        $inst setLocation $x $y
                        $inst setPlacementStatus FIRM
                        dict lappend fixed_spans $y [list $x [expr {$x + [$master getWidth]}]]
                    } else {
                        $inst setLocation $x $y
                        $inst setPlacementStatus PLACED
                    }
                    set x [expr {$x + [$master getWidth]}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getSigType] in {POWER GROUND}} continue
                        if {$master_name eq $spare_tie} {
                            if {[$iterm isOutputSignal]} {
                                $iterm connect $tie_net
                            }
                        } elseif {[$iterm isInputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                    if {![string match *DF* $master_name]} {
                        $inst setDoNotTouch 1
                    }
                    incr spare_count
                    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
                }
            }
            $tie_net setDoNotTouch 1
        }
    }
}
puts [format "spare cells: %d in %d groups, %.1f um2" $spare_count $group_index $spare_area]
