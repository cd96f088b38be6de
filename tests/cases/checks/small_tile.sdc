create_clock -name clk_core -period 889 [get_ports clk_core]
set_input_delay 100 -clock clk_core [get_ports {din run}]
set_output_delay 100 -clock clk_core [get_ports dout]
