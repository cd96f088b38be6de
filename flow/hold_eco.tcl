# HOLD STAGE ON THE ROUTED LAYOUT
# The last stage before the final report. Sign-off times hold on the extracted layout at SS, TT and FF. The ECO stage
# before this one repairs at those corners too, but routes every net again after its repair, so that its hold repair
# is measured on wires that it then replaces. This stage times hold on the extraction
# of the layout as it stands, at all three corners, repairs it to the flow's hold margin, and routes only the nets
# that the repair touched, so that every other wire keeps the parasitics that were measured.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/clock_walk.tcl
source [file dirname [info script]]/eco_route.tcl

use_signoff_corners

# The placement's SDC: the port budgets are read on the extracted parasitics below (read_port_budgets).
load_design $::env(HOLD_INPUT).odb 3_place.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
read_parasitics $::env(RESULTS_DIR)/$::env(HOLD_SPEF).spef
read_port_budgets

# Worst hold slack in ps over the three corners, and a line for each corner.
proc worst_hold {} {
    set worst ""
    foreach corner [sta::scenes] {
        set slack [expr {[sta::worst_slack_scene $corner min] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc hold_summary {title} {
    puts "Hold stage, $title:"
    foreach corner [sta::scenes] {
        # The path ends of find_timing_paths last only until the next timing query.
        set worst [expr {[sta::worst_slack_scene $corner min] * 1e12}]
        set failing [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 100000 \
            -endpoint_path_count 1]
        puts [format "  %-8s worst hold %7.1f ps, %d endpoints below 0" $corner $worst [llength $failing]]
        foreach path [lrange $failing 0 4] {
            puts [format "    %7.1f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    foreach side {max min} {
        report_worst_slack -$side -digits 1
        report_tns -$side -digits 1
    }
}

hold_summary "before repair"
set margin $::env(HOLD_SLACK_MARGIN)

# A layout whose worst hold slack is at least the margin at every corner keeps its wires.
if {[worst_hold] >= $margin} {
    puts "Hold stage: hold holds $margin ps at every corner; the routed layout is kept as it is"
    orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb
    exit
}

# REPAIR
# Hold buffers only, on the extraction of the wires as routed. The nets that a buffer splits lose their parasitics in
# this session and are timed without wire, which makes their data paths look faster than they will be once routed:
# the repair errs on the side of more delay. It inserts no buffer that would break setup on its path.
remove_fillers
set wires_before [signatures]
set masters [master_names]
# Without the global routes in memory, the incremental global route starts with a full one (flow/eco.tcl).
route_global -start_incremental
repair_timing -hold -hold_margin $margin -verbose
legalize_eco_cells $masters

set wires_after [signatures]
set touched [touched_nets $wires_before $wires_after]
puts "Hold stage: [llength $touched] of [dict size $wires_after] nets get new wires"
reroute_nets $touched

# DETAILED ROUTING
# Only the touched nets are routed; every other wire stays (flow/eco_route.tcl).
eco_route 5_5_hold
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb

# The written layout's own extraction, at every corner.
extract_layout 5_5_hold
hold_summary "after repair, extracted"
