# INPUT BUFFERS AT THEIR PINS
# The flow buffers every port before global placement, and the placer pulls each buffer toward the logic: in run
# meam_tile11 the buffer of pair_data[75] stood 70 um from its pin, so the budget's driving cell saw 19 fF of wire
# and the port edge took 80.7 ps (154 ps of slew) before any logic, on the worst path after the tree (pair_data to
# pair_ready, -57.5 ps). Each buffer that a signal input drives moves beside its pin, at the core's edge, before the
# repair below and drives the long wire itself; the detailed placer then puts it on the nearest free site. Output
# buffers stay where they are: beside the logic they drive the wire to the pin, which the flop would drive otherwise.
proc input_buffers_to_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} {
                $inst setLocation $x $y
                incr moved
            }
        }
    }
    return $moved
}

puts "Input buffers moved beside their pins: [input_buffers_to_pins]"

# SETUP REPAIR AFTER PLACEMENT
# The resizer before this hook mends only slew, capacitance and fanout. Timing repair here, with placement parasitics
# and ideal clocks, takes the long paths before the clock tree is built, so that the tree and the repair after it
# start near closure. Hold waits for the tree, whose skew decides it. Sizing, buffering and cloning only: no Vt swap,
# so that SLVT stays where sizing alone chose it.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer,clone" -setup_margin 0
report_worst_slack -max
report_tns -max
