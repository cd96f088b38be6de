suppress_message STA 1212

# Cells of every flavor at one corner, and each macro of the database by its master.
# The macros have a typical view only, which the SDC derates.
proc read_corner {corner} {
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach file [glob $library/asap7sc7p5t_*_{R,L,SL}VT_${corner}_nldm_*] {
        read_liberty $file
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
