foreach file $::env(CHECK_LIBS) {
    read_liberty $file
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS AS THE TIMER HOLDS THEM
# Port delays, setup uncertainties, the ports that a set_max_delay starts from and those held by case analysis,
# read back from write_sdc.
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
# From the worst slack at each port. Setup and hold count from the clock edge at the clock pin, with the data at the
# port at its input delay: setup = period - input delay - setup slack, hold = input delay - hold slack. Clock to
# output counts from the launching edge at time 0: period - setup uncertainty - output delay - setup slack.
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
# write_timing_model leaves both out of the arcs that it writes, so the last are the figures that its model must give.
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
# The load on each output net besides its own wiring, in fF.
foreach port [all_outputs] {
    set net [get_nets [get_full_name $port]]
    set load [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}]
    puts $out [format "%s\tsdc\tload\t-\t-\t%.4f" [get_full_name $port] $load]
}

close $out
puts "liberty_views: measured $::env(CHECK_CORNER) into $::env(CHECK_OUT)"
