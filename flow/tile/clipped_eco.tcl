set clock_tree_built 1
set extracted 1
set stage_input $::env(ECO_START)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(ECO_TAPS)

set results $::env(ECO_RESULTS)
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# SPARE CELLS
# A spare is taken by name and master; its inputs come off the group's tie net. The nearest free
# spare of the master to a point is chosen, so that each gate lands near the logic it joins.
set taken {}
set touched_nets {}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {kind point} {
    global block taken
    lassign $point x y
    set best NULL
    set best_distance 1e18
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "spare_*_${kind}_*" $name] || $name in $taken} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no free spare $kind"
    }
    lappend taken [$best getName]
    set held [$best isDoNotTouch]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                touch $net
                set net_held [$net isDoNotTouch]
                $net setDoNotTouch 0
                $iterm disconnect
                $net setDoNotTouch $net_held
            }
        }
    }
    return $best
}

proc touch {net} {
    global touched_nets
    if {[$net getName] ni $touched_nets} {
        lappend touched_nets [$net getName]
    }
}

proc net_of {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name not found"
    }
    return $net
}

# Where a net's driver stands, or the middle of its pins for a net without one
proc net_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    set first [lindex [$net getITerms] 0]
    return [centre [$first getInst]]
}

proc mean_point {points} {
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $points]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# One gate: a spare of the master near its inputs (and an extra point), its output on a new net
set gate_record {}
proc gate {name kind pins extra_points} {
    global block gate_record
    set points $extra_points
    foreach {pin net} $pins {
        lappend points [net_point $net]
    }
    set inst [take_spare $kind [mean_point $points]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set output [odb::dbNet_create $block eco_clipped_$name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    touch $output
    lassign [centre $inst] x y
    lappend gate_record [format "%-12s %-28s %8.2f %8.2f" $name [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    return $output
}

# A reset net of the wanted polarity near a point. The first three levels of the reset's tree reach the
# new flops too early for hold at the fast corner (6.8 ps in the flow), so the nets behind them are taken.
set reset_depth 4
proc reset_net {polarity point} {
    global reset_nets reset_depth
    lassign $point x y
    set best ""
    set best_distance 1e18
    foreach entry $reset_nets {
        lassign $entry name net_polarity depth
        if {$net_polarity ne $polarity || $depth < $reset_depth} continue
        lassign [net_point [net_of $name]] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return NULL
    }
    return [net_of $best]
}

proc routed_summary {} {
    return [format "setup %.1f ps, hold %.1f ps" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
}
set start_report [routed_summary]

# TAPS
foreach key {saturated_0 saturated_1 saturated_2 saturated_3 advance filled request_valid request_write select_status rdata_data} {
    lassign $tap($key) name polarity
    set net($key) [net_of $name]
    set polarity_of($key) $polarity
}
foreach key {saturated_0 saturated_1 saturated_2 saturated_3 select_status rdata_data} {
    if {$polarity_of($key) ne "true"} {
        error "tap $key comes complemented; the gate list takes it true"
    }
}
foreach key {advance filled request_valid request_write} {
    if {$polarity_of($key) ne "complement"} {
        error "tap $key is a flop's QN and comes complemented"
    }
}

# Register port flops and the bit 1 read data flop
set rdata_flop NULL
foreach iterm [$net(rdata_data) getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match *cfg_rdata*1*\]* [[$iterm getInst] getName]]} {
        set rdata_flop [$iterm getInst]
    }
}
if {$rdata_flop eq "NULL"} {
    error "read data bit 1 flop not found on [$net(rdata_data) getName]"
}
set port_flops {}
foreach inst [$block getInsts] {
    if {[string match u_registers.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend port_flops $inst
    }
}
set port_point [mean_point [lmap inst $port_flops {centre $inst}]]

# FLOPS
# Each flop goes on the leaf of clk_core that clocks the register port flop nearest to it; the port
# has no clock gate, so that is its own branch of the tree. The scan enable comes from the same flop.
proc nearest_port_flop {inst} {
    global port_flops
    lassign [centre $inst] x y
    set best NULL
    set best_distance 1e18
    foreach flop $port_flops {
        lassign [centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}

set new_flops {}
proc flop {name point data} {
    global block gate_record new_flops flop_net
    set flop [take_spare sdfhx1 $point]
    set neighbour [nearest_port_flop $flop]
    set clock [[$neighbour findITerm CLK] getNet]
    set enable [[$neighbour findITerm SE] getNet]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $enable
    touch $clock
    touch $enable
    if {$data ne ""} {
        [$flop findITerm D] connect $data
        touch $data
    }
    set output [odb::dbNet_create $block eco_clipped_${name}_qn]
    [$flop findITerm QN] connect $output
    touch $output
    set flop_net($name) $output
    lappend new_flops $flop
    lassign [centre $flop] x y
    lappend gate_record [format "%-14s %-26s %8.2f %8.2f  %s, from %s" $name [$flop getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$clock getName] [$neighbour getName]]
    return $flop
}

# READ OF STATUS AND READ DATA BIT 1
# The old read data stays as it was; on a read of STATUS it is 0, and the flag is ORed in. The old
# data's path is the tile's latest into the register port, so its gate is taken first, beside the flop.
set request_write [gate request_write invx2 [list A $net(request_write)] {}]
set read_valid [gate read_valid nor2x1 [list A $net(request_valid) B $request_write] {}]
set read_low [gate read_low nand2x1 [list A $read_valid B $net(select_status)] {}]
set clipped_flop [flop clipped [centre $rdata_flop] {}]
set read_flag [gate read_flag nor2x1 [list A $read_low B $flop_net(clipped)] [list [centre $rdata_flop]]]
set old_data $net(rdata_data)
[$rdata_flop findITerm D] disconnect
set reset_high [reset_net true [centre $rdata_flop]]
set rdata_new [gate rdata ao22x1 [list A1 $reset_high A2 $read_flag B1 $old_data B2 $old_data] \
    [list [centre $rdata_flop] [centre $rdata_flop] [centre $rdata_flop]]]
[$rdata_flop findITerm D] connect $rdata_new

# SATURATION TESTS
# Each pair's test ends at a flop beside it: the tests come late in the cycle, behind the LMS sum.
for {set pair 0} {$pair < 4} {incr pair} {
    flop saturated_$pair [net_point $net(saturated_$pair)] $net(saturated_$pair)
}

# LMS EDGE
# lms_edge_data = reset released & advance & filled
set advance_filled [gate advance_filled nor2x1 [list A $net(advance) B $net(filled)] {}]
set not_advance_filled [gate not_advance_filled invx2 [list A $advance_filled] {}]
set reset_low [reset_net complement [net_point $advance_filled]]
if {$reset_low eq "NULL"} {
    set reset_low [gate reset_low invx2 [list A [reset_net true [net_point $advance_filled]]] {}]
}
set lms_edge_data [gate lms_edge_data nor2x1 [list A $not_advance_filled B $reset_low] {}]
flop lms_edge [net_point $lms_edge_data] $lms_edge_data

# CLIPPED FLAG
# event = lms_edge & (seen_0 | seen_1 | seen_2 | seen_3), from the flops' complemented outputs;
# clipped_data = reset released & ((clipped & !read_status) | event)
set seen_01 [gate seen_01 nand2x1 [list A $flop_net(saturated_0) B $flop_net(saturated_1)] {}]
set seen_23 [gate seen_23 nand2x1 [list A $flop_net(saturated_2) B $flop_net(saturated_3)] {}]
set none_seen [gate none_seen nor2x1 [list A $seen_01 B $seen_23] [list [centre $clipped_flop]]]
set event [gate event nor2x1 [list A $flop_net(lms_edge) B $none_seen] [list [centre $clipped_flop]]]
set clipped_high [gate clipped_high invx2 [list A $flop_net(clipped)] [list [centre $clipped_flop]]]
set next_flag [gate next_flag ao22x1 [list A1 $clipped_high A2 $read_low B1 $event B2 $event] \
    [list [centre $clipped_flop]]]
set reset_high [reset_net true [centre $clipped_flop]]
set clipped_data [gate clipped_data ao22x1 [list A1 $reset_high A2 $next_flag B1 $reset_high B2 $next_flag] \
    [list [centre $clipped_flop] [centre $clipped_flop]]]
[$clipped_flop findITerm D] connect $clipped_data
touch $clipped_data

# SCAN
# The six flops go into one chain, in the order of a walk from the clipped flop to its nearest
# neighbour, between the register port flop nearest to them whose output goes straight to a scan input
# and the flop after it.
set order [list $clipped_flop]
set left [lsearch -all -inline -not -exact $new_flops $clipped_flop]
while {[llength $left]} {
    lassign [centre [lindex $order end]] x y
    set best ""
    set best_distance 1e18
    foreach flop $left {
        lassign [centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
}
lassign [centre $clipped_flop] x y
set ranked {}
foreach flop $port_flops {
    lassign [centre $flop] fx fy
    lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
}
set link_from NULL
set link_to NULL
foreach entry [lsort -real -index 0 $ranked] {
    set flop [lindex $entry 1]
    set from_net [[$flop findITerm QN] getNet]
    foreach iterm [$from_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set link_from $flop
            set link_to [$iterm getInst]
        }
    }
    if {$link_to ne "NULL"} break
}
if {$link_to eq "NULL"} {
    error "no register port flop drives a scan input"
}
[$link_to findITerm SI] disconnect
set previous $from_net
foreach flop $order {
    [$flop findITerm SI] connect $previous
    touch $previous
    set previous [[$flop findITerm QN] getNet]
}
[$link_to findITerm SI] connect $previous
set chain_record [concat [list [$link_from getName]] [lmap flop $order {$flop getName}] [list [$link_to getName]]]

# ROUTING
# The touched nets lose their wires and are routed again; every other wire stays, though the detailed
# router may move a neighbour's to make room.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
foreach name $touched_nets {
    set wire [[net_of $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_route_drc.rpt -droute_end_iter $route_iterations
global_connect

# TIMING AND RECORD
extract_for_timing
set handle [open $reports/clipped_eco.txt w]
puts $handle "gates and flops of the clipped flag (name, spare, x um, y um):"
foreach line $gate_record {
    puts $handle "  $line"
}
puts $handle "touched nets: [llength $touched_nets]"
puts $handle "scan link: [join $chain_record { -> }]"
puts $handle "before: $start_report"
puts $handle "after:  [routed_summary]"
close $handle
file delete $reports/clipped_paths.txt
foreach endpoint [concat [lmap flop $new_flops {string cat [$flop getName] /D}] [list [$rdata_flop getName]/D]] {
    report_checks -through [get_pins $endpoint] -path_delay max -scene slow -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1 >> $reports/clipped_paths.txt
    report_checks -through [get_pins $endpoint] -path_delay min -scene fast -digits 1 >> $reports/clipped_paths.txt
}
set handle [open $results/touched_nets.txt w]
puts $handle [join $touched_nets \n]
close $handle
set handle [open $results/scan_link.txt w]
puts $handle $chain_record
close $handle

# DATABASE AND VIEWS
# The spare count drops by the cells taken; the LEF is written again and must equal release 1.1's.
set final $results/final
file mkdir $final
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog $final/$::env(DESIGN).v
write_spef $final/$::env(DESIGN).spef
write_abstract_lef -bloat_occupied_layers $final/$::env(DESIGN).lef
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $taken} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        incr spare_cells
    }
}
set handle [open $final/$::env(DESIGN).spares w]
puts $handle [format "spare_cells %d\nspare_area_um2 %.4f" $spare_cells [expr {$spare_area / $micron / $micron}]]
close $handle
write_db $results/eco.odb
