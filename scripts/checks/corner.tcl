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
