set root [file normalize [file dirname [info script]]/../../..]
set work $root/build/force_bank/synth
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period 889
if {[info exists ::env(CLOCK_PERIOD)]} {
  set period $::env(CLOCK_PERIOD)
}

# LIBRARIES AND NETLIST
foreach lib [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $work/force_bank.v
link_design force_bank

# CONSTRAINTS
# Every input comes from a register of the lanes, the dispatch or the tile
# control, and every output goes to a register.
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_input_delay 150 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock clk_core [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 3.9 [all_outputs]

# The reset has its own bound in the tile and is left out here.
set_false_path -from [get_ports rst]

# REGISTER GROUPS
# A flop keeps the name of the register it holds, so a group is found by its
# cell names.
proc group_path {pattern} {
  set ends [get_pins -quiet $pattern/D]
  if {![llength $ends]} {
    return {}
  }
  set path [lindex [find_timing_paths -to $ends -path_delay max] 0]
  return [list [llength $ends] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

puts "group           flops  slack   from"
set worst {}
foreach group {held_* s1_* s2_* s3_* s4_* base_pick* recorded* drain_* read_half* g_macro*} {
  set result [group_path $group]
  if {![llength $result]} {
    puts "no flops for $group"
    exit 1
  }
  lassign $result count slack start
  puts [format "%-14s  %5d  %6.1f  %s" [string trimright $group *] $count $slack $start]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}

# WHOLE UNIT
report_checks -path_delay max -digits 1 -fields {fanout}
set unit_slack [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
puts [format "worst unit slack %.1f ps at %s ps" $unit_slack $period]

# FANOUT
# Reported above 64 loads, the limit for an undivided net.
set_max_fanout 64 [current_design]
report_check_types -max_fanout -violators
set high 0
foreach net [get_nets *] {
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {$loads > 64} {
    puts [format "fanout %4d %s" $loads [get_full_name $net]]
    incr high
  }
}
if {$unit_slack < 0} {
  exit 1
}
