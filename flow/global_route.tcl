# Global routing with electrical, setup and hold repair on its own parasitics.
#
# The steps are those of the flow's stock global route stage, with one difference: each incremental route after a
# repair that ends in overflow is followed by a full route of every net, with more congestion iterations, before the
# stage gives up. In run corridor the incremental route after hold repair (1,365 buffers) stopped on a single gcell
# of overflow 1 beside the first density bank (GRT-0116), and the stage wrote no database. A full route may move any
# net, where the incremental one only routes the nets that repair changed around those already routed. Overflow left
# after the full route still stops the stage: detailed routing starts only without it.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

set reports $::env(REPORTS_DIR)
set full_route_iterations 100

proc route_all {report} {
    log_cmd global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)
}

# Routes the nets that a repair changed. If that ends in overflow, every net is routed again.
proc route_changed {name} {
    global reports full_route_iterations
    if {![catch {global_route -end_incremental -congestion_report_file $reports/congestion_$name.rpt} message]} {
        return
    }
    puts "Global route: the incremental route after $name ended with: $message"
    puts "Global route: routing every net again, $full_route_iterations congestion iterations"
    log_cmd global_route -congestion_iterations $full_route_iterations -verbose \
        -congestion_report_file $reports/congestion_${name}_full.rpt
}

proc legalize_and_route {name} {
    log_cmd global_route -start_incremental
    log_cmd detailed_placement
    route_changed $name
}

source_step_tcl PRE GLOBAL_ROUTE
set pin_access_args ""
append_env_var pin_access_args dbProcessNode -db_process_node 1
log_cmd pin_access {*}$pin_access_args
route_all $::global_route_congestion_report

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route pre repair design"
repair_design_helper
legalize_and_route post_repair_design

log_cmd estimate_parasitics -global_routing
repair_timing_helper
legalize_and_route post_repair_timing

log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route"
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
