source [file dirname [info script]]/corner.tcl

read_db $::env(CHECK_DB)
read_corner SS
set ::clock_tree_built [routed]
read_sdc $::env(CHECK_SDC)
read_parasitics

# WORST SLACK PER STAGE
# A stage is the set of registers named s<N>_ in one lane or in the screening unit.
set worst {}
set count {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} {
        continue
    }
    set inst [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    if {![regexp {^(g_lane\[[0-9]+\][./]u_lane|u_screen)[./](.*[./])?(s[0-9]+)_[^./]*$} $inst -> unit - stage]} {
        continue
    }
    set key [list $unit $stage]
    set slack [get_property $pin slack_max]
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
}

if {[dict size $worst] == 0} {
    puts "stage_slack: no stage registers found in $::env(CHECK_DB)"
    exit 1
}

# TABLE
set limit $::env(CHECK_LIMIT_PS)
set misses 0
puts [format "%-20s %-6s %9s %10s %8s  %s" unit stage registers worst_ps limit_ps result]
foreach key [lsort -dictionary -index 0 [lsort -dictionary -index 1 [dict keys $worst]]] {
    lassign $key unit stage
    set slack [dict get $worst $key]
    set shown [format %.1f $slack]
    if {[string match u_screen* $unit]} {
        set result reported
        set bound -
    } elseif {$slack > 1e20} {
        set result "MISS untimed"
        set shown -
        set bound $limit
        incr misses
    } elseif {$slack >= $limit} {
        set result MISS
        set bound $limit
        incr misses
    } else {
        set result ok
        set bound $limit
    }
    puts [format "%-20s %-6s %9d %10s %8s  %s" $unit $stage [dict get $count $key] $shown $bound $result]
}
puts "stage_slack: [expr {[routed] ? {extracted} : {placement-estimated}}] parasitics, SS, $::env(CHECK_SDC)"
exit [expr {$misses > 0}]
