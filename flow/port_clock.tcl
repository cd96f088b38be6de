# PORT REGISTERS
# A port register must be clocked within 5% of the period of the clock's mean, as the port budgets measure it
# (pin_latency). One that is more than port_tolerance early gets BUFx2 on its clock pin, one at a time, while it stays
# more than half a buffer early. Moving late registers to other leaves, or tapping them higher up their branch, made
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
# register, so their wires are short.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
set short 0
if {![info exists ::port_buffer_index]} {
    set ::port_buffer_index 0
}
foreach entry $early {
    lassign $entry inst clock need
    set iterm [$inst findITerm CLK]
    set pin [get_pins "[$inst getName]/CLK"]
    set added 0
    while {$added < $port_chain_limit} {
        set latency_before [pin_latency $pin $clock $port_corner]
        while {[$block findInst "clkbuf_port_$::port_buffer_index"] ne "NULL"
               || [$block findNet "clknet_port_$::port_buffer_index"] ne "NULL"} {
            incr ::port_buffer_index
        }
        set buffer [odb::dbInst_create $block $port_buffer_master "clkbuf_port_$::port_buffer_index"]
        set branch [odb::dbNet_create $block "clknet_port_$::port_buffer_index"]
        $branch setSigType CLOCK
        set net [$iterm getNet]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $iterm connect $branch
        incr port_buffers
        incr added
        sta::worst_slack_cmd max
        set latency_after [pin_latency $pin $clock $port_corner]
        set need [expr {$need - ($latency_after - $latency_before)}]
        if {$need < ($latency_after - $latency_before) / 2.0} {
            break
        }
    }
    if {$need > $port_tolerance} {
        incr short
    }
}
puts "Port registers more than $port_tolerance ps early: [llength $early], given $port_buffers buffers, still\
    early: $short; more than $port_tolerance ps late: $late"
