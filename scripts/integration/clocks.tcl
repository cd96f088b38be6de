# LAYOUT, CONSTRAINTS AND PARASITICS
source [file dirname [info script]]/../clock_arrivals.tcl

# A clock pin's latency is the mean of its early and late arrival, as sign-off counts it. The 5% derates of the
# constraints cancel in that mean.
proc pin_latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF" || $early eq "-INF"} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} {
        return "0 - - - -"
    }
    set middle [expr {$count / 2}]
    set median [lindex $values $middle]
    if {$count % 2 == 0} {
        set median [expr {([lindex $values $middle-1] + $median) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [format "%d %.1f %.1f %.1f %.1f" $count [lindex $values 0] $median [lindex $values end] $mean]
}

set out [open $::env(CHECK_REPORT) w]
puts $out "corner $::env(CHECK_CORNER) parasitics $parasitics"

# REGISTERS
# Clock gates are left out because they are not sinks of the tree.
set latency_of {}
set mean_of {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set value [pin_latency $pin]
        if {$value eq ""} {
            continue
        }
        dict set latency_of [string map {\\ {}} [get_full_name $cell]] $value
        lappend values $value
    }
    puts $out "registers $name [summary $values]"
    dict set mean_of $name [lindex [summary $values] end]
}

# MACROS
foreach clock [all_clocks] {
    set name [get_name $clock]
    set values {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ![string match *clk [[$iterm getMTerm] getName]]} {
                continue
            }
            set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} {
                continue
            }
            set clocks [get_property $pin clocks]
            if {[lsearch -exact [lmap one $clocks {get_name $one}] $name] < 0} {
                continue
            }
            set value [pin_latency $pin]
            if {$value ne ""} {
                lappend values $value
                puts $out "macro_pin $name [get_full_name $pin] [format %.1f $value]"
            }
        }
    }
    puts $out "macros $name [summary $values]"
}

# PORT REGISTERS BY INTERFACE
# Each register is measured against the mean latency of its clock's registers, since the port budgets count from
# that mean.
foreach {interface pattern} {pair ^pair_ triplet ^trip_ force ^force_ host ^ahb_ scan ^scan_out} {
    set by_clock {}
    foreach inst [port_registers $pattern] {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $latency_of $name]} {
            continue
        }
        set pin [get_pins -quiet "$name/CLK"]
        set clocks [lmap one [get_property $pin clocks] {get_name $one}]
        foreach clock $clocks {
            dict lappend by_clock $clock [list [dict get $latency_of $name] $name]
        }
    }
    dict for {clock entries} $by_clock {
        set mean [dict get $mean_of $clock]
        set worst 0.0
        set worst_name ""
        foreach entry $entries {
            lassign $entry value name
            set offset [expr {$value - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_name $name
            }
            puts $out [format "port_register %s %s %.1f %.1f %s" $interface $clock $value $offset $name]
        }
        set values [lmap entry $entries {lindex $entry 0}]
        puts $out "ports $interface $clock [summary $values] [format %.1f $worst] $worst_name"
    }
}
close $out
