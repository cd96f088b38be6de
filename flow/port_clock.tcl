# PORT REGISTERS
# A port register must be clocked within 5% of the period of the clock's mean, as the port budgets measure it
# (pin_latency). One that is more than port_tolerance early gets BUFx2 on its clock pin until it is within half a
# buffer. Moving late registers to other leaves, or tapping them higher up their branch, made
# them later once the new wires were estimated (runs/clock_tree.rst), so a late register is only counted.
set block [ord::get_db_block]
set port_tolerance 15.0
set port_chain_limit 8

source [file dirname [info script]]/clock_walk.tcl

set port_corner [latency_corner]
sta::worst_slack_cmd max
set means {}
foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] $port_corner]
}

# EARLY AND LATE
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
    set latency [pin_latency $pin $clock $port_corner]
    if {$latency eq ""} {
        continue
    }
    if {$latency < $mean - $port_tolerance} {
        lappend early [list $inst $clock [expr {$mean - $latency}]]
    } elseif {$latency > $mean + $port_tolerance} {
        incr late
    }
}

# DELAY
# The new nets carry no parasitics until the caller estimates or extracts again. The buffers stand beside the
# register, so their wires are short. Every early register first gets one buffer, which measures its step; then each
# gets at once as many more as its remaining lag needs to come within half a step. Measuring after every buffer, as
# this stage first did, cost a timing update each: 1,809 buffers on the routed database of meam_tile13.
# The script is also sourced inside a hook's procedure, so what add_port_buffer shares is global.
set ::port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::port_buffers 0
if {![info exists ::port_buffer_index]} {
    set ::port_buffer_index 0
}

proc add_port_buffer {inst} {
    set block [ord::get_db_block]
    while {[$block findInst "clkbuf_port_$::port_buffer_index"] ne "NULL"
           || [$block findNet "clknet_port_$::port_buffer_index"] ne "NULL"} {
        incr ::port_buffer_index
    }
    set buffer [odb::dbInst_create $block $::port_buffer_master "clkbuf_port_$::port_buffer_index"]
    set branch [odb::dbNet_create $block "clknet_port_$::port_buffer_index"]
    $branch setSigType CLOCK
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
    incr ::port_buffers
}

foreach entry $early {
    add_port_buffer [lindex $entry 0]
}
sta::worst_slack_cmd max

set more {}
foreach entry $early {
    lassign $entry inst clock need
    set start [expr {[dict get $means $clock] - $need}]
    set step [expr {[pin_latency [get_pins "[$inst getName]/CLK"] $clock $port_corner] - $start}]
    set need [expr {$need - $step}]
    if {$step > 0 && $need > $step / 2.0} {
        lappend more $inst [expr {min(round($need / $step), $port_chain_limit - 1)}]
    }
}
foreach {inst count} $more {
    for {} {$count > 0} {incr count -1} {
        add_port_buffer $inst
    }
}
sta::worst_slack_cmd max

set short 0
foreach entry $early {
    lassign $entry inst clock
    set latency [pin_latency [get_pins "[$inst getName]/CLK"] $clock $port_corner]
    if {[dict get $means $clock] - $latency > $port_tolerance} {
        incr short
    }
}
puts "Port registers more than $port_tolerance ps early: [llength $early], given $::port_buffers buffers, still\
    early: $short; more than $port_tolerance ps late: $late"
