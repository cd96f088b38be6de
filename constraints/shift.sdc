set core_period 10000
set fab_period 10000
source constraints/clocks.sdc

# Shift mode holds every chain in shift and opens every clock gate, with both resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ports_west.sdc
source constraints/ports_east.sdc
source constraints/ports_north.sdc
source constraints/ports_south.sdc
source constraints/crossings.sdc
