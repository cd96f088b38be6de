# WEST, PAIR AND TRIPLET STREAMS ON CLK_CORE
set west_inputs [get_ports {pair_valid pair_data[*] trip_valid trip_data[*]}]
set west_outputs [get_ports {pair_ready trip_ready}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $west_inputs
set_load 3 $west_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 355 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 355 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
