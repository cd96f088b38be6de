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
