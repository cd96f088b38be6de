# The core comes from the floorplan. The cells come from the synthesized netlist when CHECK_CELL_DB names it, since
# the target is the starting utilization from synthesis and the floorplan step already swaps flops for larger scan
# flops; without it, from the floorplan's own cells.
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {[info exists ::env(CHECK_CELL_DB)] && $::env(CHECK_CELL_DB) ne ""} {
    if {![file exists $::env(CHECK_CELL_DB)]} {
        puts "utilization: no database $::env(CHECK_CELL_DB)"
        exit 1
    }
    set cell_db [odb::dbDatabase_create]
    odb::read_db $cell_db $::env(CHECK_CELL_DB)
    set block [[$cell_db getChip] getBlock]
    set micron [$block getDbUnitsPerMicron]
}

# AREAS BY KIND
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

if {$cells == 0 || $core_area <= 0} {
    puts "utilization: no cells or no core in $::env(CHECK_DB)"
    exit 1
}

# TABLE
# Taps are shown but not counted, as the floorplan sizes the core from cells and macros alone.
set target $::env(CHECK_UTIL_TARGET)
set tolerance $::env(CHECK_UTIL_TOLERANCE)
set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%-22s %12s" item um2]
puts [format "%-22s %12.1f" core $core_area]
puts [format "%-22s %12.1f" "cells ($cells)" $cell_area]
puts [format "%-22s %12.1f" macros $macro_area]
puts [format "%-22s %12.1f" "taps, not counted" $tap_area]
set miss [expr {abs($percent - $target) > $tolerance}]
puts [format "utilization: %.1f%% of the core against %g%% +- %g (%s)" $percent $target $tolerance [expr {$miss ? "MISS" : "ok"}]]
exit $miss
