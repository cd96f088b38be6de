source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECKED_DATABASE)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# UTILIZATION
# The outline is sized for 52% of the core from the synthesized cells and macros. Placement may add scan, taps and
# buffers up to the ceiling, which leaves room for the clock tree and hold repair.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set report [open $::env(REPORTS_DIR)/synth_stat.txt]
regexp {Chip area for module '\\meam_tile': ([0-9.]+)} [read $report] -> synthesized_area
close $report
set starting [expr {100 * $synthesized_area / $core_area}]

# The outline was sized for 52% at the RTL freeze and is frozen at 283.348 x 190.241 um. A later netlist that fills
# more of it stands as a listed miss (design review DR-38); any other outline fails.
set die [$block getDieArea]
set frozen [expr {[$die dx] == round(283.348 * $dbu) && [$die dy] == round(190.241 * $dbu)}]
if {!$frozen} {
    fail [format "the die is %.3f x %.3f um, not the frozen 283.348 x 190.241 um" [um [$die dx]] [um [$die dy]]]
}
if {$starting < 50 || $starting > 54} {
    if {$frozen} {
        puts [format "MISS starting utilization %.1f%% is outside 50%% to 54%%, listed: the outline is frozen and the\
            RTL grew after the freeze (design review DR-38)" $starting]
    } else {
        fail [format "starting utilization %.1f%% is outside 50%% to 54%%" $starting]
    }
}
set placed_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100 * $placed_area / $core_area}]
if {$placed > 68} {
    fail [format "placed utilization %.1f%% is over 68%%" $placed]
}
puts [format "Utilization: %.1f%% from synthesis, %.1f%% placed, core %.1f x %.1f um" $starting $placed [um [$core dx]] [um [$core dy]]]

# MACROS
# Pins face west toward their logic, except the radial table's, which face east along the lanes. A gap under one row
# counts as flush, since the macros sit on the M4 track pitch.
set keep_out 14.0
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, not 10"
}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach {edge gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                            south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {[um $gap] >= $row_height && [um $gap] < $keep_out} {
            fail [format "%s is %.2f um from the %s core edge, neither flush nor %.0f um" $name [um $gap] $edge $keep_out]
        }
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }

    set expected [expr {$master eq "fakeram7_64x256" ? "east" : "west"}]
    set orientation [expr {$expected eq "east" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], not $orientation"
    }
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            dict set sides west 1
        } elseif {[$pin xMax] == [$box xMax]} {
            dict set sides east 1
        } else {
            dict set sides inside 1
        }
    }
    if {[dict keys $sides] ne $expected} {
        fail "$name has pins on [dict keys $sides], not only $expected"
    }

    # The channel in front of the pins stays free of other macros and inside the core.
    set depth [expr {round($keep_out * $dbu)}]
    if {$expected eq "west"} {
        set channel [odb::Rect x [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set channel [odb::Rect x [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
    }
    if {[$channel xMin] < [$core xMin] || [$channel xMax] > [$core xMax]} {
        fail "the pin channel of $name leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$channel xMin] < [$other_box xMax] && [$other_box xMin] < [$channel xMax] \
                && [$channel yMin] < [$other_box yMax] && [$other_box yMin] < [$channel yMax]} {
            fail "[$other getName] stands in the pin channel of $name"
        }
    }
}

# PORT SIDES
set die [$block getDieArea]
set first_bank [$core xMax]
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set first_bank [expr {min($first_bank, [[$inst getBBox] xMin])}]
    }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    switch -glob -- $name {
        pair_* - trip_* { set expected west }
        force_* { set expected east }
        ahb_* { set expected north }
        default { set expected south }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "port $name has no pin"
        continue
    }
    foreach bpin $bpins {
        set box [$bpin getBBox]
        set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                        [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
        if {$side ne $expected} {
            fail "port $name is on the $side edge, not $expected"
        }
        if {$expected eq "north" && [$box xMax] > $first_bank} {
            fail "port $name is not west of the density banks"
        }
        if {$expected eq "south" && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 20 * $dbu} {
            fail "port $name is more than 20 um from the middle of the south edge"
        }
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                fail "port $name is on [[$box getTechLayer] getName]"
            }
        }
    }
}

# LAYERS AND SUPPLY
# After global placement the cells are not on their rows yet, so only the grid itself is judged there.
set unlegalized [expr {$::env(CHECKED_STAGE) eq "global" ? "-floorplanning" : ""}]
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
    fail "the flow routes up to $::env(MAX_ROUTING_LAYER), not M7"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set level [[$box getTechLayer] getRoutingLevel]
            } elseif {[$box getTechVia] ne "NULL"} {
                set level [[[$box getTechVia] getTopLayer] getRoutingLevel]
            } else {
                set level [[[$box getBlockVia] getTopLayer] getRoutingLevel]
            }
            if {$level > 7} {
                fail "supply net [$net getName] has a shape above M7"
                break
            }
        }
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        fail "no supply net $supply"
        continue
    }
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    if {[dict keys $layers] ne "M7"} {
        fail "supply pins of $supply are on [dict keys $layers], not M7 alone"
    }
    if {[catch {check_power_grid -net $supply {*}$unlegalized} message]} {
        fail "check_power_grid on $supply: $message"
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins of instances are unconnected"
}

# SCAN CHAINS
proc clock_port_of {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach input {CLK A} {
            set source [[$iterm getInst] findITerm $input]
            if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                return [clock_port_of [$source getNet]]
            }
        }
    }
    return ""
}

# The scan flop or the scan_out port that a net reaches through buffers and inverters
proc next_in_chain {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    if {$depth < 6} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set found [next_in_chain [$output getNet] [expr {$depth + 1}]]
                    if {[llength $found]} {
                        return $found
                    }
                }
            }
        }
    }
    return {}
}

set stitched 0
foreach chain {0 1 2 3} expected_clock {clk_core clk_core clk_core clk_fab} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set found [next_in_chain $net 0]
    set length 0
    set last ""
    while {[lindex $found 0] eq "flop"} {
        set last [lindex $found 1]
        incr length
        set clock [clock_port_of [[$last findITerm CLK] getNet]]
        if {$clock ne $expected_clock} {
            fail "chain $chain holds [$last getName] on '$clock', not $expected_clock"
        }
        if {$length > 100000} {
            fail "chain $chain loops"
            break
        }
        set found [next_in_chain [[$last findITerm QN] getNet] 0]
    }
    if {$found ne [list port scan_out\[$chain\]]} {
        fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
    } elseif {[string match *meta_q* [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "Chain $chain: $length flops on $expected_clock, ending on [expr {$last eq "" ? "none" : [$last getName]}]"
    incr stitched $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$stitched != $scan_flops} {
    fail "the chains hold $stitched of $scan_flops scan flops"
}

# CONSTRAINTS
# rst_core_n is asynchronous. A set_max_delay bounds it in place of an input delay, which the timer does not count.
proc bounded_from_reset {object} {
    set pins [get_pins -quiet $object]
    return [expr {[llength $pins] && [llength [find_timing_paths -from [get_ports rst_core_n] -to $pins]]}]
}

foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects {}
    foreach object [lrange $problem 1 end] {
        if {$object ne "rst_core_n" && ![bounded_from_reset $object]} {
            lappend objects $object
        }
    }
    if {[llength $objects]} {
        fail "[lindex $problem 0]: [lrange $objects 0 4]"
    }
}

# The flow logs show an SDC line that matched nothing as a warning only.
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/\[0-9\]_*.log]] {
    set file [open $log]
    foreach line [split [read $file] "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-\d+\] (.*'.*'.* not found|no valid objects)} $line]} {
            fail "[file tail $log]: $line"
        }
    }
    close $file
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: passed"
