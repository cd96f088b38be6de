# NORTH, AHB-LITE ON CLK_FAB
set north_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n}]
set north_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $north_inputs
set_load 5 $north_outputs

# rst_fab_n is HRESETn. Its pin is on the south edge, but it is released in step with clk_fab and timed as a bus input.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 900 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 900 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
