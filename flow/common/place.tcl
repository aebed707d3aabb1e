set stage_input $::env(RESULTS)/2_scan.odb
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/vt.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST GLOBAL PLACEMENT
# Wire length only: the chains are ordered by these places, then the placement is timed.
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# A net left without loads or ports, and gates that only drive such nets, are removed.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set other [$iterm getNet]
            if {$other eq "NULL"} continue
            if {[$iterm isOutputSignal]} return
            lappend inputs $other
        }
        odb::dbInst_destroy $inst
        foreach other $inputs {
            remove_dangling $other
        }
    }
}

proc scan_head {chain name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [[$block findInst $name] findITerm SI] connect $net
}

proc scan_link {previous current} {
    set block [ord::get_db_block]
    set net [output_net [$block findInst $previous]]
    [[$block findInst $current] findITerm SI] connect $net
}

# The RTL ties scan_out low; that tie and its buffer give way to the chain's last flop.
proc scan_tail {chain name} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} {
        remove_dangling $old
    }
    $port connect [output_net [$block findInst $name]]
}

# A level may give its own ordering script and further fields of each flop in a hook named by
# scan_hook (settings): scan_chain_script, and a proc scan_flop_fields that returns JSON members.
set scan_chain_script $::env(FLOW_COMMON)/scan_chains.py
if {[info exists scan_hook]} {
    source $scan_hook
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set fields [format {"name": %s, "x": %.3f, "y": %.3f} [json_string [$inst getName]] \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    if {[info commands scan_flop_fields] ne ""} {
        append fields [scan_flop_fields $inst]
    }
    lappend flops "{$fields}"
}
set handle [open $reports/scan_flops.json w]
puts $handle "{\"chains\": $scan_chains, \"flops\": \[[join $flops {, }]\]}"
close $handle
exec python3 $scan_chain_script $reports/scan_flops.json \
    $::env(RESULTS)/scan_chains.tcl $reports/scan_chains.txt >@ stdout
source $::env(RESULTS)/scan_chains.tcl

set open_inputs 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_inputs
    }
}
if {$open_inputs} {
    error "$open_inputs scan flops left out of the chains"
}

# PORT BUFFERS
# After the chains, so that scan_in and scan_out, which drove nothing before, get theirs too.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# TIMED GLOBAL PLACEMENT
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# SPARE CELLS
if {[info exists spare_pitch]} {
    if {[file exists $::env(RESULTS)/floorplan_size.tcl]} {
        source $::env(RESULTS)/floorplan_size.tcl
    }
    source $::env(FLOW_COMMON)/spares.tcl
}

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
limit_slvt $slvt_share placement
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
stage_report place
write_db $::env(RESULTS)/placed.odb
write_def $::env(RESULTS)/placed.def
