utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/clock_walk.tcl
erase_non_stage_variables grt
# The placement's SDC: the port budgets are read on this stage's own parasitics below (read_port_budgets).
load_design 4_cts.odb 3_place.sdc

set reports $::env(REPORTS_DIR)
set full_route_iterations 100

# INCREMENTAL ROUTES
# An incremental route that ends in overflow is followed by a full route of every net, since a full route may move
# any net. In run corridor the incremental route after hold repair stopped on one gcell of overflow 1 (GRT-0116) and
# the stock stage wrote no database. Overflow left after the full route still stops the stage.
proc route_changed {name} {
    global reports full_route_iterations
    if {![catch {route_global -end_incremental -congestion_report_file $reports/congestion_$name.rpt} message]} {
        return 0
    }
    puts "Global route: the incremental route after $name ended with: $message"
    puts "Global route: routing every net again, $full_route_iterations congestion iterations"
    log_cmd route_global -congestion_iterations $full_route_iterations -verbose \
        -congestion_report_file $reports/congestion_${name}_full.rpt
    return 1
}

proc legalize_and_route {name} {
    log_cmd route_global -start_incremental
    log_cmd detailed_placement
    return [route_changed $name]
}

# A full route moves nets that no repair has seen: in run meam_tile7 it took setup from -211 to -377 ps and hold
# from +5 to -78 ps. So the repair runs again after one, at most three rounds in all.
proc repair_round {name} {
    log_cmd estimate_parasitics -global_routing
    repair_design_helper
    set full [legalize_and_route ${name}_design]
    log_cmd estimate_parasitics -global_routing
    repair_timing_helper
    return [expr {[legalize_and_route ${name}_timing] || $full}]
}

# LEAKAGE RECOVERY
# Ahead of the route and the repair, which mends what the slower cells take, on the placement estimate. On the global
# route of meam_tile23 (placement estimate) a third round at 150 ps took setup from -33 to -83 ps, and the two rounds
# here left it at -33 ps. Made after the route, the swap left the router's nets stale and the repair stopped with
# EST-0104 (run meam_tile24). The port budgets can be read only once in a session, after the route below, so the swap
# reads the placement's port delays. They count from the clock's edge at the port: input paths look up to an
# insertion delay better than they are, and output paths worse, so a few cells of input paths may move that the
# repair then mends.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -placement
source [file dirname [info script]]/vt_swap.tcl
swap_to_rvt {300 200} {log_cmd estimate_parasitics -placement}

# ROUTE
source_step_tcl PRE GLOBAL_ROUTE
set pin_access_args ""
append_env_var pin_access_args dbProcessNode -db_process_node 1
log_cmd pin_access {*}$pin_access_args
log_cmd route_global -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# PORT BUDGETS
# The budgets count from the register nearest the clock's mean arrival, and global routing moves the arrivals, so the
# project's SDC is read on the routed estimate, as sign-off reads it on the layout.
log_cmd estimate_parasitics -global_routing
read_port_budgets

# REPAIR MARGINS
# The routed layouts lost setup from this stage's estimate to the extraction: 40 ps in meam_tile19 and meam_tile20,
# 97 ps in meam_tile24, where the worst path ran through an RVT cell driving 20.6 fF at a 321 ps slew and 647 pins
# ended over the 320 ps slew limit (worst 391 ps, 22% over). Hold lost 8 ps (+5 to -3.4 ps at FF). So the repairs
# here keep 50 ps of setup and 10 ps of hold in hand for the detailed route. A slew margin of 20% is left out: in run
# meam_tile25 the electrical repair's route of one of its new nets stopped with GRT-0183 (heap underflow in 3D maze
# routing) at the same net twice, and a full route after legalizing its cells aborted inside the router.
set ::env(SETUP_SLACK_MARGIN) 50
set ::env(HOLD_SLACK_MARGIN) 10

# REPAIR
log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route pre repair design"
set round 1
while {[repair_round post_repair_$round]} {
    if {[incr round] > 3} {
        error "Global route: every net was routed again after each of three repair rounds"
    }
    puts "Global route: repair round $round on the full route"
}

# RESULT
log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route"
# The worst path to each endpoint within 150 ps at SS, for scripts/timing_drift.py against the extraction.
report_checks -path_delay max -corner slow -slack_max 150 -group_path_count 20000 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -format json > $reports/5_1_grt_paths.json
# The worst hold path to each endpoint within 30 ps at each corner, to set beside the routed extraction's.
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -slack_max 30 -group_path_count 20000 -endpoint_path_count 1 \
        -fields {slew cap input_pins} -format json > $reports/5_1_grt_hold_$corner.json
}
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
