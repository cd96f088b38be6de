# LEAKAGE RECOVERY
# At SS an LVT cell leaks about eight times as much as its RVT twin, and leakage is about half of the idle power
# there. Cells with setup slack to spare therefore move to RVT, which has the same footprint and pins, so the
# placement and the routes stand. Clock gates and the cells that drive clock nets keep their flavor, so the tree
# stays as it was balanced. Each round reads the slack of every candidate before any of them moves, on parasitics
# estimated again after the last round.
proc setup_slack_of {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc swap_to_rvt {thresholds estimate} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
            continue
        }
        if {[string match ICG* $base] || [drives_clock $inst]} {
            continue
        }
        set rvt [$db findMaster ${base}_ASAP7_75t_R]
        if {$rvt ne "NULL"} {
            lappend candidates [list $inst $rvt]
        }
    }
    puts "Leakage recovery: [llength $candidates] LVT cells outside the clock network"

    # A path of slack S holds at most 889 - S ps of cells, and an RVT cell is 24 to 31% slower than its LVT twin at SS
    # (NAND2x1 and AO21x1 in the kit's tables). So a round at 300 ps cannot make a path fail, and each later round
    # reads the slack that the one before it left.
    foreach threshold $thresholds {
        set chosen {}
        set left {}
        foreach candidate $candidates {
            set slack [setup_slack_of [lindex $candidate 0]]
            if {$slack < 1e29 && $slack >= $threshold} {
                lappend chosen $candidate
            } else {
                lappend left $candidate
            }
        }
        foreach candidate $chosen {
            [lindex $candidate 0] swapMaster [lindex $candidate 1]
        }
        set candidates $left
        {*}$estimate
        puts "Leakage recovery: [llength $chosen] cells with at least $threshold ps of setup slack moved to RVT"
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
    }
}
