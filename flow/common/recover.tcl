# POWER RECOVERY BY VT
# A faster Vt draws more internal power and loads its drivers more (SLVT about 8% and 4% over LVT at
# TT, LVT over RVT about 3%), so cells with slack to spare go to their slower twin, same footprint and
# pins, the most slack first: SLVT logic to LVT, LVT logic to RVT, then LVT scan flops to RVT. Each
# batch is timed, and one that leaves the worst setup slack under $keep is taken back and tried again
# in quarters. Clock cells, clock gates, hold buffers, spare cells and the scan_en tree keep their Vt.
proc recover_vt {keep} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    if {[worst_slack -max -scene slow] < $keep} {
        puts [format "vt recovery: none, the worst setup slack is %.1f ps" [worst_slack -max -scene slow]]
        return
    }

    # The buffers of the scan_en tree keep their Vt: the functional mode holds scan_en and does not time
    # them, while the flow's own stages do.
    set held [dict create]
    set port [$block findBTerm scan_en]
    set nets [expr {$port eq "NULL" ? {} : [list [$port getNet]]}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isSequential]} continue
            if {![regexp {^(BUF|INV)} [$master getName]] || [dict exists $held [$inst getName]]} continue
            dict set held [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    foreach {fast slow flops} {SL L 0 L R 0 L R 1} {
        set candidates {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master getType] ne "CORE" || [$master isSequential] != $flops} continue
            if {![string match *_ASAP7_75t_$fast $name] || [string match ICG* $name]} continue
            if {[string match clk* [$inst getName]] || [string match hold* [$inst getName]]} continue
            if {[string match spare_* [$inst getName]] || [dict exists $held [$inst getName]]} continue
            set twin [$db findMaster [string range $name 0 end-[string length $fast]]$slow]
            if {$twin eq "NULL"} continue
            set worst 1e30
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set worst [expr {min($worst, [get_property [get_pins [$iterm getName]] slack_max])}]
            }
            if {$worst > $keep + 10} {
                lappend candidates [list $worst $inst $master $twin]
            }
        }

        # The queue runs from the most slack down, so a run of refused batches ends the pass.
        set queue [lsort -real -decreasing -index 0 $candidates]
        set batch 256
        set swapped 0
        set refused 0
        while {[llength $queue] && $refused < 16} {
            set taken [lrange $queue 0 [expr {$batch - 1}]]
            foreach candidate $taken {
                lassign $candidate slack inst master twin
                $inst swapMaster $twin
            }
            if {[worst_slack -max -scene slow] < $keep} {
                foreach candidate $taken {
                    lassign $candidate slack inst master twin
                    $inst swapMaster $master
                }
                # A batch of four that still costs too much keeps its Vt; the rest go on.
                if {$batch > 4} {
                    set batch [expr {$batch / 4}]
                    continue
                }
                incr refused
            } else {
                incr swapped [llength $taken]
                set refused 0
            }
            set queue [lrange $queue [llength $taken] end]
            set batch [expr {min(256, $batch * 2)}]
        }
        puts [format "vt recovery: %d of %d %s %s to %s, worst setup slack %.1f ps" $swapped \
            [llength $candidates] $fast [expr {$flops ? "flops" : "cells"}] $slow [worst_slack -max -scene slow]]
    }
}
