source [file dirname [info script]]/corner.tcl

read_db $::env(CHECK_DB)
read_corner $::env(CHECK_CORNER)
set ::clock_tree_built [routed]
read_sdc $::env(CHECK_SDC)
read_parasitics

# ACTIVITY
set activity $::env(CHECK_ACTIVITY)
if {[string match *.saif $activity]} {
    read_saif -scope $::env(CHECK_SCOPE) $activity
} else {
    read_vcd -scope $::env(CHECK_SCOPE) $activity
}
report_activity_annotation

report_power -format json -digits 6 > $::env(CHECK_POWER_JSON)
