# NETLIST WALKS FOR THE CLOCK SCRIPTS
# Clock arrivals are measured with the sign-off's SDC helpers (::clock_arrival), which the project's port constraints
# also source; a stage that has not read those constraints yet needs them here.
source /opt/signoff/sdc.tcl
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# Registers on port paths: forward from the input ports to register inputs and backward from the output ports to
# register outputs, through logic alone. Ports are those whose names match the pattern.
proc walk_to_registers {nets forward found} {
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set toward [expr {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$toward || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[is_register $inst]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach next [$inst getITerms] {
                set next_net [$next getNet]
                if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
                    lappend nets $next_net
                }
            }
        }
    }
    return $found
}

proc port_registers {pattern} {
    set inputs {}
    set outputs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp $pattern [$bterm getName]]} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs [$bterm getNet]
        } else {
            lappend outputs [$bterm getNet]
        }
    }
    set found [walk_to_registers $inputs 1 {}]
    set found [walk_to_registers $outputs 0 $found]
    return [dict values $found]
}

# The branch of a clock net: up through tree buffers to the clock gate or the port, then every net below through
# tree buffers.
proc branch_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc branch_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# FAR REGISTERS
# The tree builder hangs some registers of sparse regions straight on a net of its upper levels, up to 70 um from
# its buffer. Each group of them within radius um gets a buffer at its centre.
proc buffer_far_sinks {limit radius} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$limit * $dbu}]
    set radius [expr {$radius * $dbu}]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [center_of [$driver getInst]] driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_register $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [center_of $inst] x y
            set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$d > $limit} {
                lappend far [list $d $x $y $iterm]
            }
        }
        set far [lsort -real -decreasing -index 0 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] d seed_x seed_y
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry d x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                set sum_x [expr {$sum_x + [lindex $entry 1]}]
                set sum_y [expr {$sum_y + [lindex $entry 2]}]
            }
            set n [llength $group]
            set master [expr {$n > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_far_$count"]
            set branch [odb::dbNet_create $block "clknet_far_$count"]
            incr count
            $branch setSigType CLOCK
            $buffer setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            foreach entry $group {
                set iterm [lindex $entry 3]
                $iterm disconnect
                $iterm connect $branch
            }
        }
    }
    return $count
}

# Registers in the fanout of a clock net, through tree buffers and clock gates.
proc registers_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set next [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                set next [[$inst findITerm GCLK] getNet]
            } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $iterm
                continue
            } else {
                continue
            }
            if {$next ne "NULL"} {
                lappend queue $next
            }
        }
    }
    return $found
}

# Delay chains of the tree: runs of buffers each of which drives one buffer and nothing else, top first.
proc delay_chains {} {
    set block [ord::get_db_block]
    set member {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
            && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            dict set member [$inst getName] [[lindex $loads 0] getInst]
        }
    }
    set chains {}
    dict for {name next} $member {
        set inst [$block findInst $name]
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver ne "NULL" && [dict exists $member [[$driver getInst] getName]]} {
            continue
        }
        set chain [list $inst]
        while {[dict exists $member [[lindex $chain end] getName]]} {
            set following [dict get $member [[lindex $chain end] getName]]
            if {![dict exists $member [$following getName]]} {
                break
            }
            lappend chain $following
        }
        lappend chains $chain
    }
    return $chains
}

# Takes one buffer of a delay chain out: its one load moves to the buffer's input net.
proc remove_chain_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# CLOCK LATENCY
# Midway between early and late at one corner, as the port budgets measure it. A pin inside the tree takes the rising
# edge, which its buffers pass unchanged.
proc pin_latency {pin clock corner {edge ""}} {
    set vertex [lindex [$pin vertices] 0]
    if {$edge eq ""} {
        set edge [::clock_arrival::active_edge $vertex]
    }
    if {$edge eq ""} {
        return ""
    }
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $found $clock $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $found $clock $corner]]
}

# The flow's slow corner, or the only corner of a session that loads one.
proc latency_corner {} {
    set names [dict keys [lindex [::clock_arrival::measure [get_name [lindex [all_clocks] 0]]] 2]]
    return [expr {"slow" in $names ? "slow" : [lindex $names 0]}]
}

# The clock of a group of register clock pins, their mean arrival at one corner and how many were measured.
proc registers_mean {iterms corner} {
    set sum 0.0
    set count 0
    set clock ""
    foreach iterm $iterms {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        set latency [pin_latency $pin $clock $corner]
        if {$latency ne ""} {
            set sum [expr {$sum + $latency}]
            incr count
        }
    }
    return [list $clock [expr {$count ? $sum / $count : 0.0}] $count]
}

# GLOBAL ROUTING
# Every global route of the flow weighs each layer's resistance. Without it the router keeps leaf clock nets (those
# with a register on them) on the signal layers and sends them round the density banks on M2 and M3: on the balanced
# tree of run meam_tile14 a fresh route gave register clock arrivals of 615 / 689 / 736 ps at SS (5th percentile,
# median, 95th) and 66 clock nets over 60 ps of slew, and the same route with -resistance_aware 558 / 588 / 622 ps
# and 4 nets (worst 85 ps; runs/clock_tree.rst). The router takes the flag from each call, the incremental ones too.
proc route_global {args} {
    global_route -resistance_aware {*}$args
}

# DELAY CHAIN BALANCE
# The chain above a subtree that arrives off its clock's mean loses or gains buffers until the subtree's mean is
# within half a buffer of it.
proc trim_delay_chains {} {
    set corner [latency_corner]
    sta::worst_slack_cmd max
    set means {}
    foreach clock [all_clocks] {
        dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]
    }
    set removed 0
    set added 0
    foreach chain [delay_chains] {
        set top [lindex $chain 0]
        set last [lindex $chain end]
        lassign [registers_mean [registers_below [[$last findITerm Y] getNet]] $corner] clock mean count
        if {!$count} {
            continue
        }
        set offset [expr {$mean - [dict get $means $clock]}]
        set start [pin_latency [get_pins "[$top getName]/A"] $clock $corner rise]
        set end [pin_latency [get_pins "[$last getName]/Y"] $clock $corner rise]
        set step [expr {($end - $start) / [llength $chain]}]
        set take [expr {min([llength $chain], int(floor($offset / $step + 0.5)))}]
        puts [format "Delay chain %s to %s: %d buffers of %.1f ps, %d registers %+.1f ps off the mean, %+d buffers" \
            [$top getName] [$last getName] [llength $chain] $step $count $offset [expr {-$take}]]
        for {set i 0} {$i < $take} {incr i} {
            remove_chain_buffer [lindex $chain end-$i]
            incr removed
        }
        for {set i 0} {$i < -$take} {incr i} {
            add_chain_buffer $last
            incr added
        }
    }
    return [list $removed $added]
}

# Puts one more buffer of the same master after the last buffer of a delay chain.
proc add_chain_buffer {last} {
    set block [ord::get_db_block]
    while {[$block findInst "clkbuf_balance_$::chain_buffer_index"] ne "NULL"
           || [$block findNet "clknet_balance_$::chain_buffer_index"] ne "NULL"} {
        incr ::chain_buffer_index
    }
    set buffer [odb::dbInst_create $block [$last getMaster] "clkbuf_balance_$::chain_buffer_index"]
    set net [odb::dbNet_create $block "clknet_balance_$::chain_buffer_index"]
    incr ::chain_buffer_index
    $net setSigType CLOCK
    set output [[$last findITerm Y] getNet]
    [$last findITerm Y] disconnect
    [$last findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
}
set ::chain_buffer_index 0

# EARLY LEAVES
# The registers of one leaf net arrive within a few ps of each other, but the builder leaves whole leaves up to 75 ps
# before their clock's mean where no delay chain stands above them: in run meam_tile10, 455 of the 2,621 leaves of
# clk_core (4,139 of 22,789 registers) were more than 25 ps early at SS, and they held the capture registers of most
# setup misses after the tree (launch within 30 ps of the mean, capture 65 to 76 ps before it). Each leaf driven by a
# buffer whose registers' mean arrival is more than tolerance ps before its clock's mean gets buffers of its driver's
# master after the driver, which then drives only the first of them. The first round adds one to each such leaf;
# later rounds add as many as the leaf's own gain from the round before says it needs to come within half the
# tolerance (at least one, at most four), and the arrivals are measured again after each round. With one buffer a
# round, three rounds left 239 of 468 leaves early.
proc leaf_offsets {tolerance} {
    set block [ord::get_db_block]
    set corner [latency_corner]
    sta::worst_slack_cmd max
    set means {}
    foreach clock [all_clocks] {
        dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]
    }
    set early {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set iterms {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend iterms $iterm
            }
        }
        lassign [registers_mean $iterms $corner] clock mean count
        if {$count} {
            set offset [expr {$mean - [dict get $means $clock]}]
            if {$offset < -$tolerance} {
                dict set early [$net getName] [list $offset $count [$driver getInst]]
            }
        }
    }
    return $early
}

proc delay_early_leaves {tolerance rounds} {
    set added 0
    set before {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set early [leaf_offsets $tolerance]
        set registers 0
        set buffers 0
        set plan {}
        dict for {name entry} $early {
            lassign $entry offset count driver
            incr registers $count
            set n 1
            if {[dict exists $before $name]} {
                lassign [dict get $before $name] last_offset last_n
                set gain [expr {($offset - $last_offset) / $last_n}]
                if {$gain > 1.0} {
                    set n [expr {max(1, min(4, int(round((-$offset - $tolerance / 2.0) / $gain))))}]
                }
            }
            lappend plan [list $name $driver $offset $n]
            incr buffers $n
        }
        puts [format "Early leaves, round %d: %d leaves, %d registers, over %.0f ps before the mean: %d buffers" \
            $round [dict size $early] $registers $tolerance $buffers]
        if {![dict size $early]} {
            break
        }
        set before {}
        foreach entry $plan {
            lassign $entry name driver offset n
            # The driver of the leaf net moves down to the last buffer added.
            set last $driver
            for {set i 0} {$i < $n} {incr i} {
                add_chain_buffer $last
                set last [driver_of [[ord::get_db_block] findNet $name]]
                set last [$last getInst]
                incr added
            }
            dict set before $name [list $offset $n]
        }
        clock_estimate
    }
    if {$round > $rounds} {
        set early [leaf_offsets $tolerance]
        puts [format "Early leaves after %d rounds: %d leaves more than %.0f ps before their clock's mean" \
            $rounds [dict size $early] $tolerance]
    }
    return $added
}

# CLOCK PARASITICS
# The tree's nets that cross a density bank are routed round it at global route, which the placement estimate does not
# see: in run meam_tile11 the registers' arrivals moved by +13 to +274 ps (5th to 95th percentile, largest +385)
# between the tree's estimate and global route, and 109 clock nets carried 5 to 38 fF more there (clk_commit: 7.5 fF
# for 30 um between its pins on the estimate, 29.7 fF and 164 um of wire round the second bank at global route). The
# tree stage therefore balances and repairs the tree on global-route parasitics (clock_tree_repair.tcl), and each
# edit of the tree is routed incrementally before the next measurement. With ::clock_parasitics at placement (the
# default) the estimate is the placement one.
set ::clock_parasitics placement
proc clock_estimate {} {
    if {$::clock_parasitics ne "global_routing"} {
        estimate_parasitics -placement
        return
    }
    # Overflow is judged at the global-route stage, so the tree stage keeps routes that end in it. Without
    # -allow_congestion an incremental route with overflow leaves no routes: in run meam_tile16 the route after the
    # hold repair ended so (GRT-0116), and the next estimate stopped the stage after 3 h 7 min (EST-0005).
    if {[catch {route_global -end_incremental -allow_congestion} message]} {
        puts "Tree stage: the incremental route ended with: $message"
    }
    estimate_parasitics -global_routing
    route_global -start_incremental
}

# CLOCK DRIVERS
# A tree buffer or clock gate whose worst load pin sees more than limit ps of slew at the slow corner takes the next
# larger master of its kind, at most rounds times. On global-route parasitics the commit unit's root gate (an ICGx1)
# drove 29.7 fF round a bank with 199 ps of slew, and its registers came 159 ps late at the fast corner (run
# meam_tile11).
set ::clock_driver_steps {
    BUF {x2 x3 x4 x5 x6f x8 x10 x12 x16f x24}
    ICG {x1 x2 x3 x4 x5}
}
proc larger_master {master} {
    if {![regexp {^(BUF|ICG)(x[0-9a-z]+)_ASAP7_75t_([LRS]+)$} $master -> kind size vt]} {
        return ""
    }
    set steps [dict get $::clock_driver_steps $kind]
    set at [lsearch -exact $steps $size]
    if {$at < 0 || $at == [llength $steps] - 1} {
        return ""
    }
    return [[ord::get_db] findMaster ${kind}[lindex $steps [expr {$at + 1}]]_ASAP7_75t_$vt]
}

proc worst_load_slew {net scene} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set slew [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene $scene]] max 0 1]
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

proc size_clock_drivers {limit rounds} {
    set block [ord::get_db_block]
    set scene [latency_corner]
    set resized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        sta::worst_slack_cmd max
        set plan {}
        set worst 0.0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                continue
            }
            set slew [worst_load_slew $net $scene]
            set worst [expr {max($worst, $slew)}]
            if {$slew <= $limit} {
                continue
            }
            set master [larger_master [[[$driver getInst] getMaster] getName]]
            if {$master ne "" && $master ne "NULL"} {
                lappend plan [list [$driver getInst] $master]
            }
        }
        puts [format "Clock drivers, round %d: worst load slew %.1f ps at %s, %d drivers over %.0f ps resized" \
            $round $worst $scene [llength $plan] $limit]
        if {![llength $plan]} {
            break
        }
        foreach entry $plan {
            lassign $entry inst master
            $inst swapMaster $master
            incr resized
        }
    }
    return $resized
}

# PORT BUDGETS
# The project's SDC puts each port delay on the register nearest its clock's mean arrival (-reference_pin), chosen
# when it is read, so a stage reads it once its own parasitics have set the arrivals. Each stage loads its database
# with the placement's SDC, which has no reference pins: OpenSTA crashed in its next timing update (signal 11 or 6 in
# enqueueRefPinInputDelays) when the SDC was read over delays on other reference pins, with or without
# unset_input_delay first, so a session reads the project's SDC with the tree built once only.
proc read_port_budgets {} {
    if {[info exists ::port_budgets_read]} {
        error "read_port_budgets: the port budgets were read once in this session already"
    }
    set ::port_budgets_read 1
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_TREE_SDC)
}

# TREE NETS ACROSS MACROS
# The density banks block M1 to M4, and a tree net with pins on both sides of one, within its height or width, is
# routed over or round it. The tree's estimate counts the straight distance: in run meam_tile11 the commit unit's
# root gate drove a net across the second bank that carried 7.4 fF on the estimate and 29.6 fF at global route, and
# the registers below it arrived up to 385 ps later there. Lists each clock net whose pins' box crosses a macro from
# one side to the other, with the macro; returns how many there are.
proc clock_nets_across_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set found 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [center_of [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} {
            continue
        }
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set y1 [tcl::mathfunc::max {*}$ys]
        foreach macro $macros {
            set box [$macro getBBox]
            set across_x [expr {$x0 < [$box xMin] && $x1 > [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]}]
            set across_y [expr {$y0 < [$box yMin] && $y1 > [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax]}]
            if {$across_x || $across_y} {
                incr found
                puts [format "Clock net across a macro: %s (%d pins, %.1f to %.1f um by %.1f to %.1f um) across %s" \
                    [$net getName] [llength $xs] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
                    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [$macro getName]]
                break
            }
        }
    }
    return $found
}
