# Port budgets count from the mean clock arrival, so a register on a port path must be clocked near that mean (within
# 5% of the period at every corner). Registers are found by walking the netlist from the stream, host and scan-out
# ports through logic alone. Run with extracted parasitics: the placement estimate misplaces whole regions of the tree
# against each other (Clock-tree runs).
#
# Arrivals and means are those that the port budgets use (the SDC sources the sign-off's clock-arrival procedures):
# the latency of each register's clock pin midway between early and late, per corner, and their mean over the clock's
# registers. The late arrival alone, which this script first used, put the mean 46 ps above the budgets' reference
# on the routed layout of meam_tile4.
#
# 1. A register more than port_tolerance off the mean at the slow corner moves to the leaf of its own branch (the same
#    clock gate) within port_reach of it whose registers arrive closest to the mean.
# 2. A register still late after that takes its clock from higher up its own branch (never above its clock gate),
#    through a BUFx4 beside it: from the net nearest the register whose arrival leaves it no more than
#    port_tolerance late. Where a caller sets ::port_estimate to a command, that command then estimates the new wires.
# 3. A register early after that gets a chain of buffers on its clock pin, one buffer at a time while the
#    register stays more than half a buffer's delay early. Its new nets carry no extracted parasitics until the next
#    extraction; the buffers stand beside the register, so their wires are short. On the routed layout of meam_tile4
#    (trial, eight buffers at most) a BUFx2 added 23 to 26 ps at SS, the leaf moves took 114 registers, and 443 of the
#    473 port registers were more than 15 ps early (mean 685.3 ps, as the budgets' reference).
# A register that no step brings within port_tolerance is counted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_tolerance 15.0
set port_reach [expr {20 * $dbu}]
# The flow's slow corner, or the only corner of a session that loads one.
set port_corner_names [dict keys [lindex [::clock_arrival::measure [get_name [lindex [all_clocks] 0]]] 2]]
set port_corner [expr {"slow" in $port_corner_names ? "slow" : [lindex $port_corner_names 0]}]
set port_chain_limit 8

source [file dirname [info script]]/clock_walk.tcl

# A buffer and its net under names that no instance or net has yet, since the script runs after the tree and again
# in the ECO.
proc port_buffer {master prefix} {
    set block [ord::get_db_block]
    while {[$block findInst "${prefix}_$::port_buffer_index"] ne "NULL"
           || [$block findNet "${prefix}_net_$::port_buffer_index"] ne "NULL"} {
        incr ::port_buffer_index
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_$::port_buffer_index"]
    set net [odb::dbNet_create $block "${prefix}_net_$::port_buffer_index"]
    $net setSigType CLOCK
    incr ::port_buffer_index
    return [list $buffer $net]
}
set ::port_buffer_index 0

# Latency of a register clock pin at one corner, in ps; empty where the clock does not reach it.
# A pin inside the tree takes the rising edge, which its buffers pass as it is.
proc port_latency {pin clock {edge ""}} {
    # The path tags stand only once timing is brought up to date after a netlist change.
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    if {$edge eq ""} {
        set edge [::clock_arrival::active_edge $vertex]
    }
    if {$edge eq ""} {
        return ""
    }
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $found $clock $::port_corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $found $clock $::port_corner]]
}

set means {}
foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] $port_corner]
}

# Leaf arrival: the earliest register latency on each clock net that drives registers.
set leaf_arrival {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set latency [port_latency $pin $name]
        if {$latency eq ""} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set net_name [$net getName]
        if {![dict exists $leaf_arrival $net_name] || $latency < [dict get $leaf_arrival $net_name]} {
            dict set leaf_arrival $net_name $latency
        }
    }
}

# STEP 1: leaves
set moved 0
set late {}
foreach inst [port_registers {^(pair|trip|force|ahb)_|^scan_out}] {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set mean [dict get $means $clock]
    set latency [port_latency $pin $clock]
    if {$latency eq "" || abs($latency - $mean) <= $port_tolerance} {
        continue
    }
    lassign [center_of $inst] x y
    set best $net
    set best_latency $latency
    foreach candidate [branch_nets [branch_root $net]] {
        set name [$candidate getName]
        if {![dict exists $leaf_arrival $name]} {
            continue
        }
        set driver [driver_of $candidate]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [center_of [$driver getInst]] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $port_reach} {
            continue
        }
        set candidate_latency [dict get $leaf_arrival $name]
        if {abs($candidate_latency - $mean) < abs($best_latency - $mean) - 5.0} {
            set best $candidate
            set best_latency $candidate_latency
        }
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
    if {$best_latency > $mean + $port_tolerance} {
        lappend late [list $inst $clock]
    }
}
puts "Port registers moved to other leaves: $moved; still late: [llength $late]"

# STEP 2: taps higher up the branch for late registers
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set taps 0
foreach entry $late {
    lassign $entry inst clock
    set mean [dict get $means $clock]
    set iterm [$inst findITerm CLK]
    set tap ""
    set net [$iterm getNet]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set arrival [port_latency [get_pins "[[$driver getInst] getName]/A"] $clock rise]
        set net [$input getNet]
        if {$arrival eq ""} {
            break
        }
        # Only a net whose driver stands within port_reach of the register: a tap on a trunk net far away adds a
        # long wire, and in a trial on the tree of run meam_tile5 such taps left registers up to 394 ps late.
        set up_driver [driver_of $net]
        if {$up_driver eq "NULL"} {
            break
        }
        lassign [center_of [$up_driver getInst]] dx dy
        lassign [center_of $inst] rx ry
        if {abs($dx - $rx) + abs($dy - $ry) > $port_reach} {
            break
        }
        # A buffer and its wire take about 20 ps at SS.
        set tap $net
        if {$arrival + 20.0 <= $mean + $port_tolerance} {
            break
        }
    }
    if {$tap eq ""} {
        continue
    }
    lassign [port_buffer $tap_master clkbuf_port_tap] buffer branch
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
    incr taps
}
puts "Port registers given a tap higher up their branch: $taps"
if {[info exists ::port_estimate] && $::port_estimate ne ""} {
    {*}$::port_estimate
}

# Early registers after steps 1 and 2.
set early {}
set late 0
foreach inst [port_registers {^(pair|trip|force|ahb)_|^scan_out}] {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set mean [dict get $means $clock]
    set latency [port_latency $pin $clock]
    if {$latency eq ""} {
        continue
    }
    if {$latency < $mean - $port_tolerance} {
        lappend early [list $inst $clock [expr {$mean - $latency}]]
    } elseif {$latency > $mean + $port_tolerance} {
        incr late
    }
}
puts "Port registers still early: [llength $early]; still late: $late"

# STEP 3: delay on the clock pins of early registers
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
set short 0
foreach entry $early {
    lassign $entry inst clock need
    set iterm [$inst findITerm CLK]
    set location [$inst getLocation]
    set pin [get_pins "[$inst getName]/CLK"]
    set added 0
    while {$added < $port_chain_limit} {
        set before [port_latency $pin $clock]
        set net [$iterm getNet]
        lassign [port_buffer $port_buffer_master clkbuf_port_delay] buffer branch
        incr port_buffers
        incr added
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $iterm connect $branch
        set after [port_latency $pin $clock]
        set need [expr {$need - ($after - $before)}]
        if {$need < ($after - $before) / 2.0} {
            break
        }
    }
    if {$need > $port_tolerance} {
        incr short
    }
}
puts "Port registers given clock delay: [llength $early], with $port_buffers buffers; still more than\
    $port_tolerance ps early: $short"
