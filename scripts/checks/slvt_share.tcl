read_db $::env(CHECK_DB)

# COUNT BY FLAVOR
# Taps, fill and decap are physical cells and not counted.
set flavors {R 0 L 0 SL 0 SRAM 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavor] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr flavors $flavor
    }
}

set total [tcl::mathop::+ {*}[dict values $flavors]]
if {$total == 0} {
    puts "slvt_share: no ASAP7 standard cells in $::env(CHECK_DB)"
    exit 1
}

# TABLE
puts [format "%-8s %8s %7s" flavor cells share]
dict for {flavor cells} $flavors {
    puts [format "%-8s %8d %6.1f%%" $flavor $cells [expr {100.0 * $cells / $total}]]
}
puts [format "%-8s %8d" total $total]

set limit $::env(CHECK_SLVT_LIMIT)
set share [expr {100.0 * [dict get $flavors SL] / $total}]
set miss [expr {$share > $limit}]
puts [format "slvt_share: %.1f%% of standard cells are SLVT against at most %g%% (%s)" $share $limit [expr {$miss ? "MISS" : "ok"}]]
exit $miss
