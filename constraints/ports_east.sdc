# EAST, FORCE STREAM ON CLK_CORE
set east_inputs [get_ports force_ready]
set east_outputs [get_ports {force_valid force_data[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $east_inputs
set_load 10 $east_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 445 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 445 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
