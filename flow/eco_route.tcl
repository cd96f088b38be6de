# ROUTING AFTER AN ECO ON A ROUTED DATABASE
# Shared by the ECO stage (flow/eco.tcl) and the hold stage (flow/hold_eco.tcl): the snapshot of each net's pins, by
# which a stage finds the nets that its edits touched, the detailed route with its retries, antenna repair and fill,
# and the corners and parasitics that both read.

# NETLIST SNAPSHOT
# Each net whose connections, or whose cells' masters or locations, change gets new wires. The rest keep theirs.
proc net_signature {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $terms]
}

proc signatures {} {
    set result {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set result [$net getName] [net_signature $net]
    }
    return $result
}

# The names of the nets whose signature differs between two snapshots, or that are new in the second.
proc touched_nets {before after} {
    set touched {}
    dict for {name signature} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $signature} {
            continue
        }
        lappend touched $name
    }
    return $touched
}

# Destroys the wires of the named nets and ends the incremental global route, which gives them new guides.
proc reroute_nets {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_global -end_incremental
}

# Legalizes the cells that an ECO added or resized; every other placed cell is locked in place meanwhile. masters is a
# dict of instance name to master name from before the ECO.
proc legalize_eco_cells {masters} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc master_names {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# DETAILED ROUTING
# The router can stop with DRT-1231 (a pin without an access point) on nets that the ECO did not touch. Each such
# stop destroys the wires of every net on the named pins' instances and routes again, three times at most. The
# router's messages are copied to a file of their own, since the error that Tcl sees holds only the message number.
proc pin_nets {line} {
    set block [ord::get_db_block]
    set nets {}
    foreach token [regexp -all -inline {[^\s(),]+/[^\s(),.]+} $line] {
        set split [string last / $token]
        set owner [string range $token 0 [expr {$split - 1}]]
        set inst [$block findInst $owner]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $owner]]
        }
        if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        } elseif {$owner eq "PIN"} {
            set bterm [$block findBTerm [string range $token [expr {$split + 1}] end]]
            if {$bterm ne "NULL"} {
                dict set nets [[$bterm getNet] getName] [$bterm getNet]
            }
        }
    }
    return [dict values $nets]
}

proc eco_route_attempt {stem attempt} {
    set messages $::env(REPORTS_DIR)/${stem}_route_$attempt.log
    utl::teeFileBegin $messages
    set failed [catch {detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
        -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt} message]
    utl::teeFileEnd
    if {!$failed} {
        return 1
    }
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set file [open $messages]
    set nets {}
    foreach line [split [read $file] \n] {
        if {[string match *DRT-1231* $line]} {
            lappend nets {*}[pin_nets $line]
        }
    }
    close $file
    if {![llength $nets]} {
        error "DRT-1231 named no instance pin that this script can find ($messages)"
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: detailed route attempt $attempt stopped with DRT-1231; [llength $nets] nets on its pins get new wires"
    return 0
}

# The detailed route with its retries; then, since rerouted long nets can break the antenna rules again, antenna repair
# and routing again, as the flow's routing stage does; then fill and the supply connections. The reports are named
# from stem.
proc eco_route {stem} {
    set attempt 1
    while {![eco_route_attempt $stem $attempt]} {
        if {$attempt == 3} {
            error "ECO: detailed routing stopped with DRT-1231 three times"
        }
        incr attempt
    }
    set antenna_rounds [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? \
        $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 0}]
    for {set round 0} {$round < $antenna_rounds && [repair_antennas]} {incr round} {
        detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
            -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt
    }
    check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}

# CORNERS
# Sign-off's three, each with the macros' views (which are typical only and serve every corner, flow/config.mk), in
# place of the flow's slow and fast. Set before load_design, which reads them.
proc use_signoff_corners {} {
    set macro_libs [expr {[env_var_exists_and_non_empty ADDITIONAL_LIBS] ? $::env(ADDITIONAL_LIBS) : ""}]
    set ::env(CORNERS) "slow typical fast"
    set ::env(SLOW_LIB_FILES) [concat $::env(WC_NLDM_LIB_FILES) $macro_libs]
    set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $macro_libs]
    set ::env(FAST_LIB_FILES) [concat $::env(BC_NLDM_LIB_FILES) $macro_libs]
}

# PARASITICS
# One extraction serves every corner, since the kit has one set of extraction rules. It is read for each loaded corner
# by name, as sign-off reads it in a session of each corner.
proc read_parasitics {spef} {
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
}

# Extracts the layout in memory, writes the SPEF under name and reads it for each corner. Extraction rewrites the
# routed wires in memory, so a session runs it only once its database is written and it routes no more.
proc extract_layout {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_parasitics $::env(RESULTS_DIR)/$name.spef
}
