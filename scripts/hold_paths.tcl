# Hold on one stage's database at one corner, in a session of that corner alone: the worst slack, the endpoints below
# 0 and below 5 ps, the full path with both clock paths to each named endpoint, and the worst hold path to each
# endpoint within a given slack as JSON for scripts/timing_drift.py --hold.
#   CHECK_DB           the database
#   CHECK_CORNER       SS, TT or FF
#   CHECK_SDC          the mode's constraints (constraints/func.sdc or shift.sdc)
#   CHECK_PARASITICS   placement, global (a database with its global routes) or the path of a SPEF
#   CHECK_CLOCK_LAYER  the layer whose RC clock nets take on an estimate, as the tree stage sets it (optional)
#   CHECK_ENDPOINTS    pins whose worst hold path is written out in full (optional)
#   CHECK_JSON         where the paths go
#   CHECK_JSON_SLACK   the slack in ps below which an endpoint's path is written (30 if not set; at FF, 30 ps takes in
#                      most of the block)
# The run stops on any missing input; it never reports a reading it did not make.
source [file dirname [info script]]/checks/corner.tcl

foreach name {CHECK_DB CHECK_CORNER CHECK_SDC CHECK_PARASITICS CHECK_JSON} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_paths: $name is not set"
    }
}
foreach name {CHECK_DB CHECK_SDC} {
    if {![file exists $::env($name)]} {
        error "hold_paths: no $::env($name)"
    }
}

read_db $::env(CHECK_DB)
read_corner $::env(CHECK_CORNER)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set parasitics [read_stage_parasitics]

set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
set below_zero [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200000 -endpoint_path_count 1]]
set below_five [llength [find_timing_paths -path_delay min -slack_max 5 -group_path_count 200000 -endpoint_path_count 1]]
puts [format "hold %s %s: worst %.1f ps, %d endpoints below 0, %d below 5 ps" $::env(CHECK_CORNER) $parasitics \
    $worst $below_zero $below_five]

if {[info exists ::env(CHECK_ENDPOINTS)]} {
    foreach pin $::env(CHECK_ENDPOINTS) {
        if {[get_pins -quiet $pin] eq ""} {
            error "hold_paths: no pin $pin"
        }
        report_checks -path_delay min -to [get_pins $pin] -format full_clock_expanded -fields {slew cap fanout} \
            -digits 1
    }
}

set json_slack [expr {[info exists ::env(CHECK_JSON_SLACK)] ? $::env(CHECK_JSON_SLACK) : 30}]
report_checks -path_delay min -slack_max $json_slack -group_path_count 200000 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -format json > $::env(CHECK_JSON)
