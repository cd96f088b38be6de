# PORT BUFFERS AT THEIR PINS
# The flow buffers every port before global placement, and the placer pulls each buffer toward the logic: in run
# meam_tile11 the buffer of pair_data[75] stood 70 um from its pin, so the budget's driving cell saw 19 fF of wire
# and the port edge took 80.7 ps (154 ps of slew) before any logic, on the worst path after the tree (pair_data to
# pair_ready, -57.5 ps). Output buffers left beside the logic drive the long wire to the pin themselves, and a timing
# model carries such a wire only as the pin's capacitance: in run meam_tile20 the buffer of force_valid stood 51.5 um
# from its pin, its wire took 32.3 ps at SS, and the Liberty models gave that port 9.2 to 11.2 ps less clock to
# output than the block's own timing. So each buffer on a signal port's net moves beside its pin, at the core's edge,
# before the repair below; the wire between the logic and the buffer is then inside the block, where the repair
# sizes its driver, and the detailed placer puts the buffer on the nearest free site.
proc port_buffers_to_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set direction [$bterm getIoType]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $direction ni {INPUT OUTPUT}} {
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
            set side [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {$side && [string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} {
                $inst setLocation $x $y
                incr moved
            }
        }
    }
    return $moved
}

puts "Port buffers moved beside their pins: [port_buffers_to_pins]"

# SETUP REPAIR AFTER PLACEMENT
# The resizer before this hook mends only slew, capacitance and fanout. Timing repair here, with placement parasitics
# and ideal clocks, takes the long paths before the clock tree is built, so that the tree and the repair after it
# start near closure. Hold waits for the tree, whose skew decides it. Sizing, buffering and cloning only: no Vt swap,
# so that SLVT stays where sizing alone chose it.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer,clone" -setup_margin 0
report_worst_slack -max
report_tns -max
