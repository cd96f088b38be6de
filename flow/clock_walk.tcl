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

# Registers that hang on a tree net far from its driver get a buffer of their own near them. The tree builder hangs
# some registers of sparse regions straight on a net of its upper levels: in run meam_tile5 a level-3 buffer drove 19
# registers 57 um away, and a level-4 buffer of the commit unit registers 70 um away, with 75 to 216 ps of clock
# slew at SS against some 20 ps on a leaf. Each register farther than limit um from the driver joins a group of far
# registers within radius um of the farthest one left; the group gets a buffer at its centre, driven by the net.
# Returns the number of buffers.
proc buffer_far_sinks {limit radius} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$limit * $dbu}]
    set radius [expr {$radius * $dbu}]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [center_of [$driver getInst]] driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_register $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [center_of $inst] x y
            set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$d > $limit} {
                lappend far [list $d $x $y $iterm]
            }
        }
        set far [lsort -real -decreasing -index 0 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] d seed_x seed_y
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry d x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                set sum_x [expr {$sum_x + [lindex $entry 1]}]
                set sum_y [expr {$sum_y + [lindex $entry 2]}]
            }
            set n [llength $group]
            set master [expr {$n > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_far_$count"]
            set branch [odb::dbNet_create $block "clknet_far_$count"]
            incr count
            $branch setSigType CLOCK
            $buffer setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            foreach entry $group {
                set iterm [lindex $entry 3]
                $iterm disconnect
                $iterm connect $branch
            }
        }
    }
    return $count
}
