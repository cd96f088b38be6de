set root [file normalize [file dirname [info script]]/../../..]
set work $root/build/dispatch/synth
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period 889
if {[info exists ::env(CLOCK_PERIOD)]} {
  set period $::env(CLOCK_PERIOD)
}

# LIBRARIES AND NETLIST
foreach lib [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_verilog $work/lane_dispatch.v
link_design lane_dispatch

# CONSTRAINTS
# The west ports keep the specification's 355 ps budget. The other inputs come
# from registers of the neighbouring units. The displacement to the screening
# unit passes its rounding and clamp (about 390 ps) before the first register
# there, and the other outputs go to registers.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set west [get_ports {pair_valid pair_data* trip_valid trip_data*}]
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_input_delay 100 -clock clk_core $inputs
set_input_delay 355 -clock clk_core $west
set_output_delay 100 -clock clk_core [all_outputs]
set_output_delay 355 -clock clk_core [get_ports {pair_ready trip_ready}]
set_output_delay 400 -clock clk_core [get_ports scr_pair_d*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 3.9 [all_outputs]

# PATH GROUPS
# Register paths, west-port paths and paths into the screening unit are
# reported apart, since only the first are limited by the logic here alone.
proc worst {label paths} {
  if {![llength $paths]} {
    puts [format "slack %-18s none" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "slack %-18s %7.1f  %s -> %s" $label [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set registers [all_registers -data_pins]
worst register [find_timing_paths -from [all_registers -clock_pins] -to $registers -path_delay max]
worst west_to_register [find_timing_paths -from $west -to $registers -path_delay max]
worst ready [find_timing_paths -to [get_pins -of_objects [get_cells {pair_ready* trip_ready* step_ready*}] -filter "direction == input && name == D"] -path_delay max]
worst screening [find_timing_paths -to [get_ports scr_pair*] -path_delay max]
worst outputs [find_timing_paths -to [all_outputs] -path_delay max]

# FANOUT
# Nets of more than 64 loads, other than the clock, the gated clocks and reset.
set fanout_limit 64
foreach net [get_nets *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set clock_loads [get_pins -quiet -of_objects $net -filter "direction == input && is_clock"]
  if {[llength $loads] > $fanout_limit && ![llength $clock_loads] && [get_full_name $net] ni {clk rst}} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set from [expr {[llength $driver] ? [get_full_name [get_cells -of_objects $driver]] : "port"}]
    puts [format "fanout %4d  %s from %s" [llength $loads] [get_full_name $net] $from]
  }
}

# WORST PATHS
report_checks -from [all_registers -clock_pins] -to $registers -path_delay max -digits 1 -fields {fanout}
set slack [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
puts [format "worst slack %.1f ps at %s ps" $slack $period]
