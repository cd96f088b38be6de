# Clock arrival at the register clock pins of each clock at one corner, with the parasitics of one stage:
# CHECK_PARASITICS is placement, global (a database with its global routes) or the path of a SPEF.
source [file dirname [info script]]/checks/corner.tcl

read_db $::env(CHECK_DB)
read_corner $::env(CHECK_CORNER)
read_sdc $::env(CHECK_SDC)
set parasitics [read_stage_parasitics]

# PORT REGISTERS
# Registers that take a data input or drive a data output through logic alone, as the port budgets see them.
source [file dirname [info script]]/../flow/clock_walk.tcl
set port_pins {}
foreach inst [port_registers {^(pair|trip|force|ahb)_|^scan_out}] {
    dict set port_pins [string map {\\ {}} "[$inst getName]/CLK"] 1
}

# ARRIVALS
proc stats {values} {
    set n [llength $values]
    if {!$n} {
        return "none"
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [format "%5d pins, min %6.1f mean %6.1f max %6.1f ps" $n [tcl::mathfunc::min {*}$values] \
        [expr {$sum / $n}] [tcl::mathfunc::max {*}$values]]
}

set dump [expr {[info exists ::env(CHECK_DUMP)] ? [open $::env(CHECK_DUMP) w] : ""}]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set all {}
    set ports {}
    set worst_slew 0.0
    set worst_pin ""
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        lappend all $arrival
        set full [get_full_name $pin]
        if {[dict exists $port_pins [string map {\\ {}} $full]] || [dict exists $port_pins $full]} {
            lappend ports [list $arrival $full]
        }
        set slew [get_property $pin slew_max_rise]
        if {$dump ne ""} {
            puts $dump "$full $arrival $slew"
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $full
        }
    }
    puts "$name $::env(CHECK_CORNER) $parasitics"
    puts "  registers       [stats $all]"
    puts "  port registers  [stats [lmap entry $ports {lindex $entry 0}]]"
    puts [format "  clock-pin slew  worst %.1f ps at %s" $worst_slew $worst_pin]
    set ports [lsort -real -index 0 $ports]
    foreach entry [concat [lrange $ports 0 2] [lrange $ports end-2 end]] {
        puts [format "    port register %6.1f ps %s" {*}$entry]
    }
}
if {$dump ne ""} {
    close $dump
}
