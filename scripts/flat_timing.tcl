# Flat timing of a level with its hardened blocks as their routed netlists, written as JSON: the worst
# ACS-loop slack of each block instance, the clock arrival at every register grouped by instance, and the
# required time at each block output.
# Environment: FLAT_TOP, FLAT_NETLISTS, FLAT_SPEF, FLAT_INSTANCES, FLAT_BLOCK_SPEF, FLAT_SDC,
# FLAT_LOOP_REGISTERS, FLAT_OUTPUTS, FLAT_SLOW_LIBS, FLAT_FAST_LIBS, FLAT_LEFS, FLAT_JSON.

set output $::env(FLAT_JSON)
file delete $output

# LIBRARIES AND NETLISTS
# The blocks' own Liberty views are not read, so that each block links to its netlist.
define_corners slow fast
foreach lib $::env(FLAT_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLAT_FAST_LIBS) {
    read_liberty -corner fast $lib
}
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
# The blocks' parasitics are read into their instances, which needs the hierarchy kept.
if {[llength $::env(FLAT_INSTANCES)]} {
    link_design -hier $::env(FLAT_TOP)
} else {
    link_design $::env(FLAT_TOP)
}

# CONSTRAINTS AND PARASITICS
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# The paths come one for each path group: the worst of them is taken.
proc worst_of {ends} {
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return [list [expr {[$worst slack] * 1e12}] [get_full_name [[$worst endpoint] pin]]]
}

# REGISTER TO REGISTER
# Port paths are left to each level's own timing: the constraints count port budgets from the mean
# clock arrival at the registers, which in a flat run takes in the tiles' registers as well.
proc register_slack {min_max scene} {
    set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -path_delay $min_max -scenes $scene -group_path_count 1]
    if {![llength $ends]} {
        error "no timed path from register to register"
    }
    return [worst_of $ends]
}
lassign [register_slack max slow] setup setup_endpoint
lassign [register_slack min fast] hold hold_endpoint

# ACS LOOP
# Paths that start at the loop's registers: the metric add, the compare and select, and the fan-out of
# each decision to the metrics, the survivors and the partial sums.
proc loop_slack {scope} {
    set prefix [expr {$scope eq "" ? "" : "$scope/"}]
    set registers {}
    set matched {}
    foreach cell [get_cells ${prefix}*] {
        set name [get_name $cell]
        foreach pattern $::env(FLAT_LOOP_REGISTERS) {
            if {[string match $pattern $name]} {
                lappend registers $cell
                dict incr matched $pattern
                break
            }
        }
    }
    if {![llength $registers]} {
        error "no register of the ACS loop found in [expr {$scope eq "" ? "the design" : $scope}]"
    }
    # A pattern that finds nothing would leave part of the loop untimed.
    foreach pattern $::env(FLAT_LOOP_REGISTERS) {
        if {![dict exists $matched $pattern]} {
            error "the loop pattern $pattern finds no register in [expr {$scope eq "" ? "the design" : $scope}]"
        }
    }
    set ends [find_timing_paths -from $registers -path_delay max -scenes slow -group_path_count 1]
    if {![llength $ends]} {
        error "no timed path starts at the ACS loop of [expr {$scope eq "" ? "the design" : $scope}]"
    }
    return [list [llength $registers] {*}[worst_of $ends]]
}

set loops {}
set scopes [expr {[llength $::env(FLAT_INSTANCES)] ? $::env(FLAT_INSTANCES) : [list ""]}]
foreach scope $scopes {
    lassign [loop_slack $scope] count slack endpoint
    lappend loops [format {{"instance": "%s", "registers": %d, "slack_ps": %.1f, "endpoint": "%s"}} \
        $scope $count $slack [string map {\\ \\\\ \" \\\"} $endpoint]]
}

# CLOCK ARRIVAL AT THE REGISTERS
# Late arrival at the slow corner and early arrival at the fast corner, for every register clock pin;
# clock gates are part of the tree, not sinks.
set groups {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
        set name [get_full_name $pin]
        set group top
        foreach instance $::env(FLAT_INSTANCES) {
            if {[string first "$instance/" $name] == 0} {
                set group $instance
                break
            }
        }
        set slow [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        set key "$clock_name $group"
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 $slow $slow $fast $fast 0.0]
        }
        lassign [dict get $groups $key] count slow_min slow_max fast_min fast_max slow_sum
        dict set groups $key [list [incr count] [expr {min($slow_min, $slow)}] [expr {max($slow_max, $slow)}] \
            [expr {min($fast_min, $fast)}] [expr {max($fast_max, $fast)}] [expr {$slow_sum + $slow}]]
    }
}
set clocks {}
dict for {key figures} $groups {
    lassign $key clock_name group
    lassign $figures count slow_min slow_max fast_min fast_max slow_sum
    lappend clocks [format {{"clock": "%s", "group": "%s", "registers": %d, "slow_min_ps": %.1f, "slow_max_ps": %.1f, "slow_mean_ps": %.1f, "fast_min_ps": %.1f, "fast_max_ps": %.1f}} \
        $clock_name $group $count $slow_min $slow_max [expr {$slow_sum / $count}] $fast_min $fast_max]
}
set periods {}
foreach clock [all_clocks] {
    lappend periods [format {"%s": %.1f} [get_name $clock] [get_property $clock period]]
}

# BLOCK OUTPUTS
# The required time of each output pin of each block instance, from the level's worst setup path through
# it: arrival plus slack of the same edge, the earlier of rise and fall. A hierarchical pin takes the
# times of the block's driver. The check sets it against the block's output budget.
set outputs {}
foreach instance $::env(FLAT_INSTANCES) {
    set pins [get_pins $instance/*]
    foreach bus $::env(FLAT_OUTPUTS) {
        set count 0
        set unconstrained {}
        set worst ""
        set worst_required 0.0
        foreach pin $pins {
            set name [get_full_name $pin]
            regsub {\[[0-9]+\]$} $name {} base
            if {$base ne "$instance/$bus"} continue
            incr count
            set required ""
            foreach edge {rise fall} {
                # A pin on no timed path has an infinite slack, and one without a net has none.
                set slack [get_property $pin slack_max_$edge]
                if {![string is double -strict $slack] || abs($slack) >= 1e20} continue
                set time [expr {[get_property $pin arrival_max_$edge] + $slack}]
                if {$required eq "" || $time < $required} {
                    set required $time
                }
            }
            if {$required eq ""} {
                lappend unconstrained $name
            } elseif {$worst eq "" || $required < $worst_required} {
                set worst $pin
                set worst_required $required
            }
        }
        # The pin properties take the worse of the two corners: the worst pin's slack must be the slow corner's.
        if {$worst ne ""} {
            set slack [expr {min([get_property $worst slack_max_rise], [get_property $worst slack_max_fall])}]
            set end [lindex [find_timing_paths -through $worst -path_delay max -scenes slow -group_path_count 1] 0]
            if {$end eq "" || abs([$end slack] * 1e12 - $slack) > 0.1} {
                error "the worst slack through [get_full_name $worst] is not the slow corner's"
            }
            set worst [get_full_name $worst]
        }
        lappend outputs [format {{"instance": "%s", "bus": "%s", "pins": %d, "required_ps": %.1f, "pin": "%s", "unconstrained": %d, "unconstrained_pin": "%s"}} \
            $instance $bus $count $worst_required [string map {\\ \\\\ \" \\\"} $worst] [llength $unconstrained] \
            [string map {\\ \\\\ \" \\\"} [lindex $unconstrained 0]]]
    }
}

# FIGURES
set handle [open $output w]
puts $handle "{"
puts $handle "  \"design\": \"$::env(FLAT_TOP)\","
puts $handle "  \"setup_slack_ps\": [format %.1f $setup],"
puts $handle "  \"setup_endpoint\": \"[string map {\\ \\\\ \" \\\"} $setup_endpoint]\","
puts $handle "  \"hold_slack_ps\": [format %.1f $hold],"
puts $handle "  \"hold_endpoint\": \"[string map {\\ \\\\ \" \\\"} $hold_endpoint]\","
puts $handle "  \"loops\": \[\n    [join $loops ",\n    "]\n  \],"
puts $handle "  \"clocks\": \[\n    [join $clocks ",\n    "]\n  \],"
puts $handle "  \"periods\": {[join $periods ", "]},"
puts $handle "  \"outputs\": \[\n    [join $outputs ",\n    "]\n  \]"
puts $handle "}"
close $handle
