source [file dirname [info script]]/clock_walk.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_buffers 0

# FAR REGISTERS
# Registers far from their tree buffer had up to 216 ps of clock slew at SS (runs/clock_tree.rst).
puts "Buffers for registers far from their tree buffer: [buffer_far_sinks 30 15]"

# MACRO CLOCK PINS
# Each macro clock pin taken off before the tree goes on the leaf net of its own clock's register tree whose buffer
# stands nearest to the pin, so that the SRAM is clocked with the flops around it. The walk stops at the next clock
# gate, whose registers are a branch of their own.
proc leaf_nets {net} {
    set leaves {}
    foreach branch [branch_nets $net] {
        foreach iterm [$branch getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend leaves $branch
                break
            }
        }
    }
    return $leaves
}

foreach entry $::macro_clock_pins {
    lassign $entry iterm net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "clock net $net_name of [[$iterm getInst] getName] is gone after the tree"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        lassign [center_of [$iterm getInst]] pin_x pin_y
    }
    set nearest $net
    set distance inf
    foreach leaf [leaf_nets $net] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            lassign [center_of [$driver getInst]] x y
            set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$d < $distance} {
                set distance $d
                set nearest $leaf
                set nearest_x $x
                set nearest_y $y
            }
        }
    }
    puts [format "Macro clock %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$nearest getName] [expr {$distance / double($dbu)}]]

    # Each macro clock pin gets a buffer, since the SRAM views give it 25 fF and two of them on a leaf slow its flops'
    # clock edge. Beyond 40 um from the leaf buffer it stands halfway along the wire.
    set name "clkbuf_macro_$macro_buffers"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
    set branch [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
    incr macro_buffers
    $branch setSigType CLOCK
    if {$distance > 40 * $dbu} {
        $buffer setLocation [expr {($nearest_x + $pin_x) / 2}] [expr {($nearest_y + $pin_y) / 2}]
    } else {
        $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $branch
    set nearest $branch
    puts "  buffered by $name"
    $iterm connect $nearest
}

# The new buffers join the supply nets.
global_connect

# CLOCKS WITH THE TREE
# The clocks propagate through the tree from here on. The port budgets wait until the tree is finished (below).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# CLOCK ROUTES
# From here the tree is measured on global-route parasitics, since its nets across the density banks are routed round
# them (clock_walk.tcl, CLOCK PARASITICS). Each edit below is routed incrementally before the next measurement. Pin
# access and overflow are left to the global-route stage, which routes every net again.
proc clock_arrival_spread {title} {
    set corner [latency_corner]
    sta::worst_slack_cmd max
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {}
        foreach pin [all_registers -clock_pins] {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $name} {
                set latency [pin_latency $pin $name $corner]
                if {$latency ne ""} {
                    lappend arrivals $latency
                }
            }
        }
        set arrivals [lsort -real $arrivals]
        set n [llength $arrivals]
        if {$n} {
            puts [format "Clock %s arrivals, %s, %s: %d registers, min %.1f, 5th %.1f, median %.1f, 95th %.1f, max %.1f ps" \
                $name $title $corner $n [lindex $arrivals 0] [lindex $arrivals [expr {$n / 20}]] \
                [lindex $arrivals [expr {$n / 2}]] [lindex $arrivals [expr {$n * 19 / 20}]] [lindex $arrivals end]]
        }
    }
}
estimate_parasitics -placement
clock_arrival_spread "tree estimate"
# Pin access decides the routes round the banks: without it, clk_commit of meam_tile11's tree was routed straight
# (8.1 fF), with it 164 um round the second bank (29.7 fF), as in the global-route stage.
pin_access
route_global -congestion_iterations 30 -allow_congestion
set ::clock_parasitics global_routing
estimate_parasitics -global_routing
clock_arrival_spread "global route"
route_global -start_incremental

# CLOCK DRIVERS
# Slow edges on the routed tree come from drivers too small for the wire round a bank (clock_walk.tcl).
puts "Clock drivers resized: [size_clock_drivers 50 6]"
clock_estimate
clock_arrival_spread "global route, drivers resized"

# BRANCH MEANS AND PORT REGISTERS
# The builder's delay chains left whole subtrees 40 to 84 ps off the clock's mean, among them the one that holds
# most of the dispatch's port registers (runs/clock_tree.rst).
lassign [trim_delay_chains] chain_out chain_in
puts "Delay chains: $chain_out buffers taken out, $chain_in added"
clock_estimate
puts "Early leaves: [delay_early_leaves 20 4] buffers added"
source [file dirname [info script]]/port_clock.tcl
detailed_placement
clock_estimate
if {[catch {route_global -end_incremental -allow_congestion} message]} {
    puts "Tree stage: the incremental route ended with: $message"
}
estimate_parasitics -global_routing
clock_arrival_spread "global route, balanced"
# The balanced tree before timing repair, for a comparison with the arrivals that a fresh global route gives.
orfs_write_db $::env(RESULTS_DIR)/4_2_cts_balanced.odb

# CONSTRAINTS WITH THE TREE
# The port budgets count from the register nearest the clock's mean arrival, which exists only now. The stage used to
# read the project's SDC before the delay chains and the port registers' buffers moved the mean; in run meam_tile10
# its reference register then stood 42 ps after the mean at SS, which took that much from every input budget and
# gave it to every output budget. Read on the finished tree, it chooses as sign-off does on the layout.
read_port_budgets

# TREE REPORT
# Insertion delay, its spread and the clock-pin slew of registers and macros at each corner. Sign-off holds clock
# pins to 60 ps at the typical corner on ASAP7, and the pins over that figure are counted here at the flow's corners.
proc clock_pin_slews {scene} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set pin_worst 0.0
        foreach edge {rise fall} {
            set slew [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene $scene]] max 0 1]
            set pin_worst [expr {max($pin_worst, $slew)}]
        }
        if {$pin_worst > 60} {
            incr over
        }
        if {$pin_worst > $worst} {
            set worst $pin_worst
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin $over]
}

set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
foreach scene [sta::scenes] {
    foreach clock [all_clocks] {
        tee -variable latency -quiet [list report_clock_latency -clocks [get_name $clock] -scenes $scene]
        puts $report "CLOCK [get_name $clock], CORNER $scene\n$latency"
    }
    lassign [clock_pin_slews $scene] slew pin over
    puts $report "Clock-pin slew at $scene: worst $slew ps at $pin, $over pins over 60 ps\n"
}
# Tree nets across a density bank are routed over or round it, which the estimate above does not see (runs meam_tile11
# and meam_tile12: up to 385 ps later at global route). They are counted and listed in the log.
puts $report "Clock nets across a macro: [clock_nets_across_macros]\n"
tee -variable skew -quiet [list report_clock_skew -setup]
puts $report "$skew"
tee -variable skew -quiet [list report_clock_skew -hold]
puts $report "$skew"
close $report
puts [exec cat $::env(REPORTS_DIR)/4_clock_tree.rpt]

# TIMING REPAIR
# Setup first, then hold at both corners with HOLD_SLACK_MARGIN to spare for the routed parasitics. The tree is
# balanced on its global route, but the repair runs on the placement estimate, since on global-route parasitics each
# step reroutes what it changed: 8,168 s in run meam_tile16, against 15 minutes on the estimate of the same tree, after
# which a fresh global route read -32.2 ps of setup and -16.0 ps of hold (runs/clock_tree.rst).
proc slack_summary {} {
    set lines ""
    foreach side {max min} {
        tee -variable slack -quiet [list report_worst_slack -$side]
        tee -variable total -quiet [list report_tns -$side]
        append lines $slack $total
    }
    return $lines
}

set before [slack_summary]
estimate_parasitics -placement
set ::clock_parasitics placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_arrival_spread "after repair, placement estimate"

set report [open $::env(REPORTS_DIR)/4_clock_tree_slack.rpt w]
puts $report "BEFORE REPAIR, GLOBAL ROUTE\n$before\nAFTER REPAIR, PLACEMENT ESTIMATE\n[slack_summary]"
close $report
puts [exec cat $::env(REPORTS_DIR)/4_clock_tree_slack.rpt]
