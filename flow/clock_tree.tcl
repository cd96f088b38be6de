source [file dirname [info script]]/clock_walk.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, a mix of the lower layers. The tree is routed on M4 and above and
# mostly on M5 (19 ohm/um), and with the platform figure the builder sizes the tree for wires that are too slow.
set_wire_rc -clock -layer M5

# CLOCK PORTS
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

# ROOT GATES
# The unit gates of the clock_gate wrapper are clocked straight from a clock port, so that a stopped unit stops its
# whole branch. The tree builder moves each gate to the middle of its registers, and the enable register stays where
# placement put it, on the register tree, for timing repair to buffer the enable path. Holding the gates in a row
# beside the clock pin (run cts_firm on the placement of meam_tile4) gave 647 to 982 ps of insertion at SS against 517
# to 813 ps, and 8,370 hold buffers against 7,850. Moving each enable register beside its gate after the tree (run
# cts_enable) left it 70 to 260 um from the nearest leaf of its register tree.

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
