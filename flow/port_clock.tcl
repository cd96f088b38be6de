# Port budgets count from the mean clock arrival, so a register on a port path must be clocked near that mean (within
# 5% of the period at every corner). Each one that the tree clocks more than port_tolerance off the mean moves to the
# leaf of its own branch (the same clock gate) near it whose registers arrive closest to the mean. Registers are found
# by walking the netlist from the stream, host and scan-out ports through logic alone. Run with extracted parasitics:
# the placement estimate misplaces whole regions of the tree against each other (Clock-tree runs).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_tolerance 15.0
set port_reach [expr {40 * $dbu}]

source [file dirname [info script]]/clock_walk.tcl

foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            lappend arrivals $arrival
        }
    }
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set ::clock_mean([get_name $clock]) $mean
}

# Leaf arrival: the earliest register arrival on each clock net that drives registers.
set leaf_arrival {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set net [[sta::sta_to_db_pin $pin] getNet]
        set name [$net getName]
        if {![dict exists $leaf_arrival $name] || $arrival < [dict get $leaf_arrival $name]} {
            dict set leaf_arrival $name $arrival
        }
    }
}

set moved 0
set outside 0
foreach inst [port_registers {^(pair|trip|force|ahb)_|^scan_out}] {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        continue
    }
    set mean $::clock_mean([get_name [lindex $clocks 0]])
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival - $mean) <= $port_tolerance} {
        continue
    }
    lassign [center_of $inst] x y
    set best $net
    set best_error [expr {abs($arrival - $mean)}]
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
        set error [expr {abs([dict get $leaf_arrival $name] - $mean)}]
        if {$error < $best_error - 5.0} {
            set best $candidate
            set best_error $error
        }
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
    if {$best_error > $port_tolerance} {
        incr outside
    }
}
puts "Port registers moved to other leaves: $moved; still more than $port_tolerance ps off the mean: $outside"
