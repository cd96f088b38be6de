# FINAL DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)

# LEF ABSTRACT
# Each routing layer that the block uses becomes one obstruction over the whole outline, so the chip can route over
# the block on M8 and M9 only.
write_abstract_lef -bloat_occupied_layers $views/meam_tile.lef

# NETLISTS
write_verilog -remove_cells [find_physical_only_masters] $views/meam_tile.v
write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $views/meam_tile_pg.v

# PIN TABLE FOR THE LEF CHECK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set table [open $views/check/pins.tsv w]
puts $table "port\tuse\tlayer\tedge\txl\tyl\txh\tyh"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge inside
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
            }
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                format %.3f [expr {$value / double($dbu)}]
            }]
            puts $table [join [concat [list [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] $edge] $corners] \t]
        }
    }
}
close $table

# MACROS
set table [open $views/check/macros.tsv w]
puts $table "instance\tmaster\tempty_in_gds"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $table [join [list [$inst getName] [$master getName] [regexp "^($::env(GDS_ALLOW_EMPTY))\$" [$master getName]]] \t]
    }
}
close $table
puts "views: LEF, netlists and pin table in $views"
