# Port budgets count from the mean clock arrival, so a register on a port path must be clocked near that mean (within
# 5% of the period at every corner). Registers are found by walking the netlist from the stream, host and scan-out
# ports through logic alone. Arrivals and means are those that the port budgets use (pin_latency in clock_walk.tcl):
# the late arrival alone, which this script first used, put the mean 46 ps above the budgets' reference on the
# routed layout of meam_tile4.
#
# Whole subtrees that arrive off the mean are balanced first, on their delay chains (trim_delay_chains). What is left
# here: a port register more than port_tolerance early at the slow corner gets a chain of BUFx2 on its clock pin,
# one buffer at a time while it stays more than half a buffer's delay early (23 to 26 ps a buffer at SS on the routed
# layout of meam_tile4). The new nets carry no parasitics until the caller estimates or extracts again; the buffers
# stand beside the register, so their wires are short. A late register is only counted.
#
# Two more steps were tried on the tree of meam_tile5 with the placement estimate and left out: moving late
# registers to other leaves within 40 um (then 20 um) whose registers arrive nearer the mean, and taking their clock
# from higher up their branch through a buffer beside them. Both made registers later once the new wires were
# estimated (worst +166 ps and +195 ps against +93.5 ps before), since a leaf's or an upper net's arrival does not
# include the wire to a register that stands away from it.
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
        set before [pin_latency $pin $clock $port_corner]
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
        set after [pin_latency $pin $clock $port_corner]
        set need [expr {$need - ($after - $before)}]
        if {$need < ($after - $before) / 2.0} {
            break
        }
    }
    if {$need > $port_tolerance} {
        incr short
    }
}
puts "Port registers more than $port_tolerance ps early: [llength $early], given $port_buffers buffers, still\
    early: $short; more than $port_tolerance ps late: $late"
