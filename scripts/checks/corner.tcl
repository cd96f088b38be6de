suppress_message STA 1212

# Cells of every flavor at one corner, and each macro of the database by its master.
# The macros have a typical view only, which the SDC derates.
proc read_corner {corner} {
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    # The five families that the platform lists for its corners, in each flavor. A glob over the folder would also
    # read the platform's FAKE flip-flop views and, at FF, a second SIMPLE_RVT view of another date.
    foreach vt {R L SL} {
        foreach family {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                        SEQ_%s_nldm_220123.lib SIMPLE_%s_nldm_211120.lib.gz} {
            set file $library/asap7sc7p5t_[format $family ${vt}VT_$corner]
            if {![file exists $file]} {
                error "no Liberty view $file"
            }
            read_liberty $file
        }
    }

    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set macros [$master getName] 1
        }
    }
    foreach name [dict keys $macros] {
        if {![file exists $library/$name.lib]} {
            error "no Liberty view for macro $name"
        }
        read_liberty $library/$name.lib
    }
}

# Parasitics from the routed layout, else estimated from placement.
proc read_parasitics {} {
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        read_spef $::env(CHECK_SPEF)
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
    }
}

proc routed {} {
    return [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
}

# The parasitics of one stage, named by CHECK_PARASITICS: placement, global (a database with its global routes) or the
# path of a SPEF. On an estimate, clock nets take the RC of CHECK_CLOCK_LAYER where it is set, as the tree stage sets
# it. The clocks are propagated first, since clock nets take the clock wire RC only then.
proc read_stage_parasitics {} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {[info exists ::env(CHECK_CLOCK_LAYER)] && $::env(CHECK_CLOCK_LAYER) ne ""} {
        set_wire_rc -clock -layer $::env(CHECK_CLOCK_LAYER)
    }
    set_propagated_clock [all_clocks]
    set parasitics $::env(CHECK_PARASITICS)
    switch -- $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global {
            if {![grt::have_routes]} {
                error "$::env(CHECK_DB) holds no global routes"
            }
            estimate_parasitics -global_routing
        }
        default {
            if {![file exists $parasitics]} {
                error "no $parasitics"
            }
            read_spef $parasitics
        }
    }
    return $parasitics
}
