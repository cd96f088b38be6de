# DESIGN AND PARASITICS
foreach file $::env(CHECK_LIBS) {
    read_liberty $file
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS AS THE TIMER HOLDS THEM
set written $::env(CHECK_OUT).sdc
write_sdc -no_timestamp -digits 6 $written
set file [open $written]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set delays {}
set uncertainty {}
set bounded {}
set constant {}
foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay \[get_ports \{(.+)\}\]$} \
            $line -> direction value clock side port]} {
        if {[dict exists $delays $port clock] && [dict get $delays $port clock] ne $clock} {
            dict set delays $port clock several
        } else {
            dict set delays $port clock $clock
        }
        dict set delays $port $side $value
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
        error "liberty_views: port delay not read: $line"
    } elseif {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value clock]} {
        dict set uncertainty $clock $value
    } elseif {[regexp {^set_max_delay .*-from \[get_ports \{([^\}]+)\}\]} $line -> ports]} {
        lappend bounded {*}$ports
    } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> ports]} {
        lappend constant {*}$ports
    }
}

set out [open $::env(CHECK_OUT) w]
puts $out "port\tconditions\tarc\tedge\tclock\tps"

# A port that no cell reads or drives has no path, and the timer still gives it a slack.
proc connected {port} {
    set nets [get_nets -quiet [get_full_name $port]]
    expr {[llength $nets] == 1 && [llength [get_pins -quiet -of_objects $nets]] > 0}
}

# PORT FIGURES
# Each figure comes from the worst slack at the port. Setup is the period less the input delay and the setup slack,
# and hold is the input delay less the hold slack, both from the clock edge at the clock pin. Clock to output is the
# period less the setup uncertainty, the output delay and the setup slack, from the launching edge at time 0.
proc measure {conditions} {
    global delays uncertainty bounded constant out
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {![dict exists $delays $name] || $name in $constant || $name in $bounded || ![connected $port]} {
            continue
        }
        set clock [dict get $delays $name clock]
        foreach edge {rise fall} {
            set setup [get_property $port slack_max_$edge]
            set hold [get_property $port slack_min_$edge]
            if {![string is double -strict $setup] && ![string is double -strict $hold]} {
                continue
            }
            if {$clock eq "several"} {
                error "liberty_views: $name is timed against more than one clock"
            }
            set period [get_property [get_clocks $clock] period]
            if {[get_property $port direction] eq "input"} {
                if {[string is double -strict $setup]} {
                    puts $out [format "%s\t%s\tsetup\t%s\t%s\t%.3f" $name $conditions $edge $clock \
                        [expr {$period - [dict get $delays $name max] - $setup}]]
                }
                if {[string is double -strict $hold]} {
                    puts $out [format "%s\t%s\thold\t%s\t%s\t%.3f" $name $conditions $edge $clock \
                        [expr {[dict get $delays $name min] - $hold}]]
                }
            } elseif {[string is double -strict $setup]} {
                set margin [expr {$conditions eq "sdc" ? [dict get $uncertainty $clock] : 0.0}]
                puts $out [format "%s\t%s\tclock_to_output\t%s\t%s\t%.3f" $name $conditions $edge $clock \
                    [expr {$period - $margin - [dict get $delays $name max] - $setup}]]
            }
        }
    }
}

# AS CONSTRAINED
measure sdc

# WITHOUT UNCERTAINTY, THEN WITHOUT DERATES
# write_timing_model leaves both out of its arcs, so the last figures are the ones its model must give.
set_clock_uncertainty 0 [all_clocks]
measure derated
unset_timing_derate
measure nominal

# PORTS LEFT OUT
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $bounded} {
        puts $out "$name\tsdc\tbound\t-\t-\t0"
    } elseif {![connected $port]} {
        puts $out "$name\tsdc\tunconnected\t-\t-\t0"
    }
}

# OUTPUT LOADS
foreach port [all_outputs] {
    set net [get_nets [get_full_name $port]]
    set load [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}]  ;# pins only, in fF
    puts $out [format "%s\tsdc\tload\t-\t-\t%.4f" [get_full_name $port] $load]
}

close $out
puts "liberty_views: measured $::env(CHECK_CORNER) into $::env(CHECK_OUT)"
