source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/clock_walk.tcl
source [file dirname [info script]]/eco_route.tcl
# Sign-off's corners, SS, TT and FF, so that the clean test below and the hold repair see TT too (flow/eco_route.tcl).
use_signoff_corners
# The placement's SDC: the port budgets are read on the extracted parasitics below (read_port_budgets).
load_design $::env(ECO_INPUT).odb 3_place.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# EXTRACTION
# The routed wires give the parasitics for every corner, as in the final report. The layout before the repair was
# extracted in a session of its own (flow/extract.tcl), since extraction rewrites the routed wires in memory and the
# router below would then read them as broken; the layout after it is extracted only once its database is written
# (extract_layout, flow/eco_route.tcl).
proc slack_summary {title} {
    puts "ECO $title"
    foreach side {max min} {
        report_worst_slack -$side -digits 1
        report_tns -$side -digits 1
    }
    report_check_types -max_slew -max_capacitance
}

read_parasitics $::env(RESULTS_DIR)/5_4_eco_before.spef

# CONSTRAINTS
# The port budgets count from the register nearest the clock's mean arrival, which the project's SDC chooses when it
# is read: so it is read on the extracted parasitics, as sign-off reads it.
read_port_budgets
slack_summary "before repair"
report_checks -path_delay max -corner slow -slack_max 150 -group_path_count 20000 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -format json > $::env(REPORTS_DIR)/5_4_eco_before_paths.json

# CLEAN LAYOUT
# A routed layout that meets setup, hold, slew and capacitance on its extraction keeps its wires. Routing it again
# from the guides would take hours and would only move the slack of paths that already meet.
set clean [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
                 && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
if {$clean} {
    puts "ECO: the extraction meets setup, hold, slew and capacitance; the routed layout is kept as it is"
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
    exit
}

# REPAIR
# The snapshot's name is the ECO's own: the scripts that the steps source run at the top level too, and one that set
# a variable of the same name (port_clock.tcl did before this change) made every net of the block look touched
# (191,232 nets in run meam_tile15, whose detailed route would have been a full one).
remove_fillers
set ::eco_wires_before [signatures]
set masters [master_names]

# Without the global routes in memory, the incremental global route starts with a full one on a single thread: 35
# minutes in a trial on the routed database of meam_tile4, and 30 with the stage's guides read first.
route_global -start_incremental

# Clock drivers first, since they move the arrivals that the rest measures; then the port registers, electrical
# rules, setup, and hold with the flow's margin. Only new and resized cells may move.
set steps [expr {[env_var_exists_and_non_empty ECO_STEPS] ? $::env(ECO_STEPS) : "clocks ports design setup hold"}]

# CLOCK DRIVERS
# Sign-off holds register clock pins to 60 ps of slew at TT. On the extraction, a tree buffer or gate whose loads see
# more than that at SS (the slower corner, so TT follows) takes the next larger master, as the tree stage does on its
# global route. Where the slew comes from a long wire rather than the driver, a larger driver gains little; those
# nets are counted after the last round.
if {"clocks" in $steps} {
    set resized [size_clock_drivers 60 4]
    puts "ECO: $resized clock drivers resized"
}
if {"ports" in $steps} {
    source [file dirname [info script]]/port_clock.tcl
}
if {"design" in $steps} {
    repair_design -verbose
}
# Setup is repaired to a margin of 5 ps: the nets that the repair creates or changes have no parasitics in this session
# (the extraction read above covers the nets as routed), so the repair sees them without wire, and they get their
# wires only from the router below. In run meam_tile19 the repair ended at +0.007 ps with no margin.
if {"setup" in $steps} {
    repair_timing -setup -setup_margin 5 -verbose
}
if {"hold" in $steps} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

legalize_eco_cells $masters

set ::eco_wires_after [signatures]
set touched [touched_nets $::eco_wires_before $::eco_wires_after]
set total [dict size $::eco_wires_after]
puts "ECO: [llength $touched] of $total nets get new wires"
foreach name [lrange $touched 0 2] {
    puts "  $name\n    before: [expr {[dict exists $::eco_wires_before $name] ? [dict get $::eco_wires_before $name] : {(new)}}]\n\
    after: [dict get $::eco_wires_after $name]"
}
# An ECO reroutes what it changed. More than a fifth of the block means that the snapshot above is wrong or that the
# repair went far beyond an ECO, and either way the detailed route would be a full one of several hours: stop.
if {[llength $touched] > $total / 5} {
    error "ECO: [llength $touched] of $total nets would get new wires, more than a fifth of the block"
}
reroute_nets $touched

# EVERY NET FROM ITS GUIDES
# The detailed router walks the whole layout in each of its first passes whether it keeps the routed wires or not,
# and keeping them cost more than it saved: in run meam_tile21 (1,341 nets to reroute) its passes took 30 to 40
# minutes each, as a full route's do, and it stopped with DRT-1231 on pins of nets that the ECO had not touched,
# once 13 minutes into its first pass and once in its third pass after 1 h 22 min, and each stop started the router
# again from its first pass. So every signal net's wire is destroyed here, the guides stay, and the router routes the
# repaired layout in full, as the routing stage does (2 h 5 min in run meam_tile19, with no DRT-1231). The nets
# counted above are still the ECO's own measure of what it changed.
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: wires of $rerouted more nets destroyed; the router routes every net from its guides"

# The repaired database with its guides, before the router, which needs the machine alone: a detailed route killed for
# memory (run meam_tile15) lost 50 minutes of extraction and repair with it.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

# DETAILED ROUTING
# With retries on DRT-1231, antenna repair, fill and the supply connections (flow/eco_route.tcl).
eco_route 5_4_eco

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
extract_layout 5_4_eco
slack_summary "after repair"
