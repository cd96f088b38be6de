set core_period 889
set fab_period 2000
source constraints/clocks.sdc

# Functional mode holds scan shift off and takes both resets through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ports_west.sdc
source constraints/ports_east.sdc
source constraints/ports_north.sdc
source constraints/ports_south.sdc
source constraints/crossings.sdc
