# SOUTH, RESET AND TEST PINS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_core_n scan_en test_mode scan_in[*]}]
set_load 5 [get_ports scan_out[*]]

# Chains 0 to 2 shift on clk_core and chain 3 on clk_fab. The tester gets a quarter of the period on each side.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]
set core_scan_budget [expr {0.25 * $core_period}]
set fab_scan_budget [expr {0.25 * $fab_period}]

set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$fab_outside -max $fab_scan_budget [get_ports scan_in[3]]
set_input_delay {*}$fab_outside -min 0 [get_ports scan_in[3]]
set_output_delay {*}$fab_outside -max $fab_scan_budget [get_ports scan_out[3]]
set_output_delay {*}$fab_outside -min 0 [get_ports scan_out[3]]

# scan_en and test_mode reach registers of both clocks.
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$fab_outside -max $fab_scan_budget -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports {scan_en test_mode}]

