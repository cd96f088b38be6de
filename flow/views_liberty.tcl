# ONE CORNER A SESSION
# Only one corner is loaded. With several, write_timing_model gives the fast model the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
    error "views: no cell libraries for corner $corner"
}
foreach file [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}

# DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# MODEL
set model $::env(VIEWS_DIR)/meam_tile_$corner.lib
write_timing_model -library_name meam_tile_$corner -cell_name meam_tile $model

# COMMENT OF THE MODEL
set note "meam_tile at $corner, functional mode, written by write_timing_model from\
[file normalize $::env(RESULTS_DIR)/6_final.odb] with [file normalize $::env(VIEWS_SPEF)] and\
[file normalize $::env(VIEWS_SDC)]. The arcs carry none of that SDC's derates and clock uncertainty.\
Arcs through the SRAM macros rest on their typical-only abstract Liberty views and are estimates."
set file [open $model]
set text [read $file]
close $file
if {![regsub {comment\s*: "";} $text "comment : \"$note\";" text]} {
    error "views: no comment attribute in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "views: $model"
