set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, a mix of the lower layers. The tree is routed on M4 and above and
# mostly on M5 (19 ohm/um), and with the platform figure the builder sizes the tree for wires that are too slow.
set_wire_rc -clock -layer M5

# ROOT GATES
# The unit gates of the clock_gate wrapper are clocked straight from a clock port. They stand in a row just north of
# the clock pins, so that a stopped unit stops its whole branch and only the root tree toggles when idle. Each gate
# takes its enable register along, with the inverter or buffer between them, so the enable path stays short.
set ::clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend ::clock_ports [get_full_name $source]
    }
}

proc clock_port_net {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::clock_ports} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The cells from the enable register to the gate's ENA pin: the register, then at most three buffers or inverters.
proc enable_cells {gate} {
    set cells {}
    set net [[$gate findITerm ENA] getNet]
    for {set step 0} {$step < 4} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
        if {[$inst findITerm CLK] ne "NULL"} {
            return [lreverse $cells]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    puts "Root gate [$gate getName]: no enable register within four cells of ENA, only the gate is moved"
    return {}
}

set root_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_cell [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [clock_port_net $clock]} {
        lappend root_gates $inst
    }
}
if {![llength $root_gates]} {
    error "no root clock gate found"
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]

set root_pin [$block findBTerm clk_core]
set root_x [expr {([[$root_pin getBBox] xMin] + [[$root_pin getBBox] xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {[[$block getCoreArea] yMin] + 2 * $row_height}]

# Each gate and its enable cells take a slot 6 um wide, centred on the clock pin. An enable register that serves
# two gates stays beside the first.
set slot [expr {round(6.0 * $dbu)}]
set x [expr {$root_x - [llength $root_gates] * $slot / 2}]
set placed {}
foreach gate $root_gates {
    set cell_x $x
    set moved {}
    foreach inst [concat [list $gate] [enable_cells $gate]] {
        if {[dict exists $placed [$inst getName]]} {
            continue
        }
        dict set placed [$inst getName] 1
        lappend moved $inst
        $inst setLocation $cell_x $root_y
        $inst setPlacementStatus PLACED
        set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
    }
    puts [format "Root gate %s at %.1f %.1f um with %s" [$gate getName] [expr {$x / double($dbu)}] \
        [expr {$root_y / double($dbu)}] [join [lmap inst [lrange $moved 1 end] {$inst getName}] ", "]]
    set x [expr {$x + $slot}]
}

# ENABLE REGISTERS OF THE ROOT GATES
# The enable registers stay on the register tree, where they reach their clock with the other flops (about 610 ps at
# SS), while the root gate sits about 150 ps into the tree. An enable launched beside its gate then has the period
# less that difference: about 280 ps are left after clock-to-output and the gate's setup, by that arithmetic. A run that instead clocked each
# enable register from its own gate's clock net (meam_tile3) met the enable paths but captured the registers' inputs
# from the control's state about 400 ps early, and missed setup there by 181 ps after repair.

# Detailed placement makes room for the gates before the tree is built on their final sites.
detailed_placement

# MACRO CLOCK PINS
# The tree builder puts every macro on one macro tree of its own, balanced apart from the registers, which clocked
# SRAMs well before the flops that they talk to. Their clock pins come off here and go back on a leaf of their own
# gate's register tree once it is built (clock_tree_repair.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set driver [driver_of $net]
        set from_gate [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
        if {$from_gate || [clock_port_net $net]} {
            lappend ::macro_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "Macro clock pins taken off the clock nets before the tree: [llength $::macro_clock_pins]"
