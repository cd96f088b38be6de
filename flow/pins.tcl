set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Streams in from the neighbor-list engine on the west, forces out to the ring on the east
set_io_pin_constraint -region left:* -pin_names [get_ports {pair_* trip_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports force_*]

# The AHB pins take the north edge west of the first density bank.
set first_bank_x $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set first_bank_x [expr {min($first_bank_x, [lindex [$inst getLocation] 0] / double($dbu))}]
    }
}
set_io_pin_constraint -region top:0-[expr {$first_bank_x - 14.0}] -pin_names [get_ports ahb_*]

# Clocks, resets and test pins at the middle of the south edge, under the clock root
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region bottom:[expr {$middle - 15}]-[expr {$middle + 15}] \
    -pin_names [get_ports {clk_core clk_fab rst_core_n rst_fab_n scan_en test_mode scan_in* scan_out*}]
