# CLOCK CROSSINGS
# The AHB request and acknowledge toggles pass sync_2ff, and the held address, data and read data are stable before the
# synchronized toggle is seen. One core period bounds every path between the clocks, which is less than either
# destination period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Clocks are asynchronous, so hold between them has no meaning. The bound above still times setup.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Same bound toward clk_fab, for the acknowledge toggle and the held read data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Clocks are asynchronous, so hold between them has no meaning. The bound above still times setup.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# CORE RESET
# rst_core_n is asynchronous and enters reset_sync, or in test mode the registers directly. One core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# An asynchronous pin has no hold relation to either clock. The bound above still times setup.
set_false_path -hold -from [get_ports rst_core_n]
