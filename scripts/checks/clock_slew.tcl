source [file dirname [info script]]/corner.tcl

read_db $::env(CHECK_DB)
read_corner $::env(CHECK_CORNER)

# CLOCK-PATH LIMITS
# The SDC is read as written, and each set_max_transition -clock_path is noted on the way.
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set positional [lsearch -all -inline -not -glob $args -*]
        foreach clock [lindex $positional 1] {
            set name [get_name $clock]
            set value [lindex $positional 0]
            if {![dict exists $::limits $name] || $value < [dict get $::limits $name]} {
                dict set ::limits $name $value
            }
        }
    }
    sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
# Ideal clocks would give the SDC's clock transition at the sinks, not the tree's slew.
set_propagated_clock [all_clocks]
read_parasitics

# TREE PINS AND SLEW
# From each clock source, every pin on a net of the clock network, followed through any
# cell whose output still carries the clock (buffers, inverters, gates, muxes).
foreach clock [all_clocks] {
    set name [get_name $clock]
    set visited {}
    set pins {}
    set nets {}
    foreach source [get_property $clock sources] {
        set net [get_nets -of_objects $source]
        # The timer gives a top-level port no net, so the port's net is found by its name.
        if {$net eq "NULL"} {
            set net [get_nets [get_full_name $source]]
        }
        lappend nets $net
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net] {
            set pin_name [get_full_name $pin]
            if {[dict exists $visited $pin_name]} {
                continue
            }
            dict set visited $pin_name 1
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
                if {[sta::is_clock $output] && ![dict exists $visited [get_full_name $output]]} {
                    lappend nets [get_nets -of_objects $output]
                }
            }
        }
    }

    set worst 0.0
    set worst_pin -
    set over 0
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : "none"}]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [string map {\\ ""} [get_full_name $pin]]
        }
        if {$limit ne "none" && $slew > $limit} {
            incr over
        }
    }
    puts [format "clock_slew %s %s %d %.1f %d %s" $name $limit [llength $pins] $worst $over $worst_pin]
}
