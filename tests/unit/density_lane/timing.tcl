set root [file normalize [file dirname [info script]]/../../..]
set work $root/build/lane/synth
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period 889
if {[info exists ::env(CLOCK_PERIOD)]} {
  set period $::env(CLOCK_PERIOD)
}

# LIBRARIES AND NETLIST
foreach lib [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_verilog $work/density_lane.v
link_design density_lane

# CONSTRAINTS
# The lane's inputs come from registers in the dispatch, the screening unit
# and the table macro, and its outputs go to registers in the commit and the
# force bank.
create_clock -name clk_core -period $period [get_ports clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_input_delay 150 -clock clk_core $inputs
set_output_delay 100 -clock clk_core [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 3.9 [all_outputs]

# REGISTER GROUPS
# Endpoints are grouped by register name without bit index and flop suffix.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
set worst_by_group [dict create]
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $end {} group
  regsub {/[A-Z]+$} $group {} group
  regsub -all {\[[0-9]+\]} $group {} group
  set slack [get_property $path slack]
  if {![dict exists $worst_by_group $group] || $slack < [lindex [dict get $worst_by_group $group] 0]} {
    dict set worst_by_group $group [list $slack [get_full_name [get_property $path startpoint]]]
  }
}
set rows {}
dict for {group value} $worst_by_group {
  lappend rows [list $group {*}$value]
}
puts "slack    register group  <-  worst start"
foreach row [lsort -real -index 1 $rows] {
  lassign $row group slack start
  puts [format "g %7.1f  %s  <-  %s" $slack $group $start]
}

# FANOUT
# Nets with more than 64 loads before placement, by driver. Clock nets are
# left to the clock tree.
set wide 0
foreach net [get_nets *] {
  if {[get_full_name $net] eq "clk" || [llength [get_pins -quiet -of_objects $net -filter "full_name =~ */GCLK"]]} {
    continue
  }
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$loads > 64} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set from [expr {[llength $driver] ? [get_full_name [lindex $driver 0]] : [get_full_name $net]}]
    puts [format "fanout %5d  %s" $loads $from]
    incr wide
  }
}
puts "nets over 64 loads: $wide"

# WHOLE UNIT
report_checks -path_delay max -fields {fanout} -digits 1
set worst [lindex [lsort -real -index 1 $rows] 0 1]
puts [format "worst slack %.1f ps at %s ps" $worst $period]
if {$worst < 0} {
  exit 1
}
