# NETLIST WALKS FOR THE CLOCK SCRIPTS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# Registers on port paths: forward from the input ports to register inputs and backward from the output ports to
# register outputs, through logic alone. Ports are those whose names match the pattern.
proc walk_to_registers {nets forward found} {
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set toward [expr {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$toward || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[is_register $inst]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach next [$inst getITerms] {
                set next_net [$next getNet]
                if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
                    lappend nets $next_net
                }
            }
        }
    }
    return $found
}

proc port_registers {pattern} {
    set inputs {}
    set outputs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp $pattern [$bterm getName]]} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs [$bterm getNet]
        } else {
            lappend outputs [$bterm getNet]
        }
    }
    set found [walk_to_registers $inputs 1 {}]
    set found [walk_to_registers $outputs 0 $found]
    return [dict values $found]
}

# The branch of a clock net: up through tree buffers to the clock gate or the port, then every net below through
# tree buffers.
proc branch_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc branch_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}
