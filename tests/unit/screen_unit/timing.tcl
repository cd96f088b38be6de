set root [file normalize [file dirname [info script]]/../../..]
set work $root/build/screen/synth
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period 889
if {[info exists ::env(CLOCK_PERIOD)]} {
  set period $::env(CLOCK_PERIOD)
}

# LIBRARIES AND NETLIST
foreach lib [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_verilog $work/screen_unit.v
link_design screen_unit

# CONSTRAINTS
# The inputs come from registers and a short mux in lane_dispatch, and the
# factor goes to a register in the lanes.
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_input_delay 150 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock clk_core [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 3.9 [all_outputs]

# STAGES
# A register is found from the stage wire on its output, under any other name
# that the net also carries.
proc stage_path {pattern} {
  set ends {}
  foreach pin [get_pins -of_objects [get_nets $pattern] -filter "direction == output"] {
    set data [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/D]
    if {[llength $data]} {
      lappend ends $data
    }
  }
  if {![llength $ends]} {
    return {}
  }
  set path [lindex [find_timing_paths -to $ends -path_delay max] 0]
  return [list [llength $ends] [get_property [lindex [get_property $path points] end] arrival] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

puts "stage  registers  arrival  slack   from"
set worst {}
foreach stage {p1 p2 p3 p4 s0 s1 s2 s3 s4 s5 s6 s7 s8 s9 s10 s11 s12 s13} {
  # the factor registers share their nets with the output ports
  set pattern [expr {$stage eq "s13" ? "factor*" : "${stage}_*"}]
  set result [stage_path $pattern]
  if {![llength $result]} {
    puts "$stage: no registers found"
    exit 1
  }
  lassign $result count arrival slack start
  puts [format "%-5s  %9d  %7.1f  %6.1f  %s" $stage $count $arrival $slack $start]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}

# WHOLE UNIT
report_checks -path_delay max -digits 1
report_check_types -max_delay -violators
puts [format "worst stage slack %.1f ps at %s ps" $worst $period]
if {$worst < 0} {
  exit 1
}
