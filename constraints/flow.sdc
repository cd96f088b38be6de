set core_period 889
set fab_period 2000
source constraints/clocks.sdc

# scan_en and test_mode are left free so that placement and repair also see the shift paths. The sign-off modes hold
# them by case analysis.
source constraints/ports_west.sdc
source constraints/ports_east.sdc
source constraints/ports_north.sdc
source constraints/ports_south.sdc
source constraints/crossings.sdc

# scan_en and test_mode are static: the tester changes them only with both clocks stopped for at least one shift
# period, and the chip holds them at 0 in function (Integration notes, Scan). Each sign-off mode holds them by case
# analysis, so only these flow constraints, which leave them free, time them. A quarter of the shift period bounds
# their paths there, in place of the core period that their input delays would give, and the bound also takes the
# place of the clk_fab to clk_core crossing bound for them. Hold keeps the input delays of ports_south.sdc.
set_max_delay 2500 -from [get_ports {scan_en test_mode}]
