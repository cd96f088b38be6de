set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Every macro edge with pins faces a channel this wide, for pin access and about five hold buffers a pin. Rows
# narrower than 14 um beside a macro get no tap, so this is also the least gap to the core edge.
set channel 14.0

# place_macro puts the pins on the M4 tracks. Rounding the edge rows toward the inside keeps them in the core, less
# than one track pitch from its edge, where no row fits.
proc inward {edge height direction} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
    set bottom [expr {round(($direction eq "down" ? $edge - $height : $edge) * $dbu)}]
    set steps [expr {$direction eq "down" ? $bottom / $pitch : -((-$bottom) / $pitch)}]
    return [expr {$steps * $pitch / double($dbu)}]
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match *u_macro [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no instance of $master"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc put {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# NORTH ROW
# The derivative bank sits in the north-east corner. West of it, each with its pin channel on the west side, come
# the embedding table and the three density banks. All pins face west.
set derivative [lindex [macros_of fakeram_256x64] 0]
set x [expr {$core_x1 - [width_of $derivative]}]
put $derivative $x [inward $core_y1 [height_of $derivative] down] R0

set embedding [lindex [macros_of fakeram7_128x64] 0]
set x [expr {$x - $channel - [width_of $embedding]}]
put $embedding $x [inward $core_y1 [height_of $embedding] down] R0

# The density banks block M1 to M4 over 84 um of height, which leaves M6 alone to carry the nets that cross the bank
# row from west to east. In run meam_tile4 global routing sent clock and signal nets round the row's south end instead
# (a commit leaf net of 94 um span was routed 522 um long), so the banks stand a corridor below the north edge of the
# core, where every layer passes above them.
set corridor 20.0
set last_bank_x [expr {$x - $channel}]
foreach bank [lreverse [macros_of fakeram_256x128]] {
    set x [expr {$x - $channel - [width_of $bank]}]
    put $bank $x [inward [expr {$core_y1 - $corridor}] [height_of $bank] down] R0
}
set first_bank_x $x

# The nets that pass south of the bank row turn north into the pin channels there, and global routing ended one track
# over at the first bank's south-west corner in runs corridor and meam_tile7 (142.5, 75.8 um). Clock nets with pins on
# both sides of a bank near its south edge were routed round the whole row, four to five times their span (run
# meam_tile9). A soft blockage 12 um tall along the row's south edge keeps the placer's cells out, so that fewer pins
# compete with those nets for M2 and M4 (run meam_tile10).
set bank_bottom [inward [expr {$core_y1 - $corridor}] [height_of $bank] down]
set corner [odb::dbBlockage_create $block [expr {round(($first_bank_x - $channel) * $dbu)}] \
    [expr {round(($bank_bottom - 12.0) * $dbu)}] [expr {round(($last_bank_x + $channel) * $dbu)}] \
    [expr {round($bank_bottom * $dbu)}]]
$corner setSoft

# RADIAL TABLE
# It stands on the south edge at the west end of the lane bands, mirrored so that its pins face east along them. The
# west strip for the stream inputs, dispatch and screening takes a fifth of the core, but the table never reaches the
# mouth of the first bank's pin channel.
set radial [lindex [macros_of fakeram7_64x256] 0]
set x [expr {min($core_x0 + 0.2 * ($core_x1 - $core_x0), $first_bank_x - $channel - [width_of $radial])}]
if {$x - $core_x0 < $channel} {
    error "the outline is too narrow for the north row and the radial table"
}
put $radial $x [inward $core_y0 0 up] MY

# FORCE BANK
# Two columns of two on the south edge, pins west, with a channel between the east column and the east pins.
set columns [list [lrange [macros_of fakeregfile_128x64] 0 1] [lrange [macros_of fakeregfile_128x64] 2 3]]
set x $core_x1
foreach column [lreverse $columns] {
    set x [expr {$x - $channel - [width_of [lindex $column 0]]}]
    set y [inward $core_y0 0 up]
    foreach inst $column {
        put $inst $x $y R0
        set y [expr {$y + [height_of $inst]}]
    }
}
