set work $::env(UNIT_WORK)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period 889
if {[info exists ::env(CLOCK_PERIOD)]} {
  set period $::env(CLOCK_PERIOD)
}

# SETTINGS
set macros {}
set input_delay 150
set output_delay 100
set port_delays {}
set untimed_inputs {}
set groups {}
set group_by_register_name 0
set group_by_stage 0
set gate_clock_early 0
source $::env(UNIT_SETTINGS)

# LIBRARIES AND NETLIST
foreach lib [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $work/netlist.v
link_design $top

# CONSTRAINTS
set inputs [delete_from_list [all_inputs] [get_ports clk]]
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_input_delay $input_delay -clock clk_core $inputs
set_output_delay $output_delay -clock clk_core [all_outputs]
foreach {direction delay ports} $port_delays {
  set_${direction}_delay $delay -clock clk_core [get_ports $ports]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 3.9 [all_outputs]
foreach port $untimed_inputs {
  set_false_path -from [get_ports $port]
}

# A clock gate hangs higher up the tree than its registers, so its enable is
# timed against a clock that many picoseconds early.
set gate_cells [get_cells -quiet -filter "ref_name =~ ICG*"]
if {$gate_clock_early > 0 && [llength $gate_cells]} {
  set_clock_latency -[expr {$gate_clock_early}] [get_pins -of_objects $gate_cells -filter "lib_pin_name == CLK"]
  set_clock_latency 0 [all_registers -clock_pins]
}

# GROUPS
# A group line names its endpoints, and optionally after "from" its startpoints, as one of:
# cells PATTERN... (D pins of flops by cell name), nets PATTERN... (D pins of flops driving the nets),
# ports PATTERN..., registers, outputs, gates (enables of the clock gates).
proc group_pins {kind patterns side} {
  switch $kind {
    cells {
      return [get_pins -quiet [lmap pattern $patterns {string cat $pattern /D}]]
    }
    nets {
      set pins {}
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet $patterns] -filter "direction == output"] {
        lappend pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/D]
      }
      return $pins
    }
    ports {
      return [get_ports -quiet $patterns]
    }
    registers {
      return [expr {$side eq "from" ? [all_registers -clock_pins] : [all_registers -data_pins]}]
    }
    outputs {
      return [all_outputs]
    }
    gates {
      return [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
    }
  }
  error "unknown kind $kind"
}

proc row {label count path} {
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  return [list $label $count $arrival $slack $from $to]
}

set rows {}
foreach line [split $groups \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  set from_at [lsearch -exact $line from]
  set to_words [expr {$from_at < 0 ? [lrange $line 1 end] : [lrange $line 1 $from_at-1]}]
  set label [lindex $line 0]
  set ends [group_pins [lindex $to_words 0] [lrange $to_words 1 end] to]
  if {![llength $ends]} {
    error "group $label: no endpoints"
  }
  if {$from_at < 0} {
    set paths [find_timing_paths -to $ends -path_delay max]
  } else {
    set starts [group_pins [lindex $line $from_at+1] [lrange $line $from_at+2 end] from]
    if {![llength $starts]} {
      error "group $label: no startpoints"
    }
    set paths [find_timing_paths -from $starts -to $ends -path_delay max]
  }
  if {![llength $paths]} {
    error "group $label: no timed path"
  }
  lappend rows [row $label [llength $ends] [lindex $paths 0]]
}

# Endpoints grouped by stage, as the stage check of the layout groups them: the last
# name of the register starts with s<N>_.
if {$group_by_stage} {
  set stage_pin [dict create]
  set stage_count [dict create]
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set inst [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    if {![regexp {(?:^|[./])(s[0-9]+)_[^./]*$} $inst -> stage]} {
      continue
    }
    dict incr stage_count $stage
    if {![dict exists $stage_pin $stage]
        || [get_property $pin slack_max] < [get_property [dict get $stage_pin $stage] slack_max]} {
      dict set stage_pin $stage $pin
    }
  }
  if {![dict size $stage_pin]} {
    error "no stage registers (s<N>_) in $top"
  }
  foreach stage [lsort -dictionary [dict keys $stage_pin]] {
    set path [lindex [find_timing_paths -to [dict get $stage_pin $stage] -path_delay max] 0]
    lappend rows [row "stage $stage" [dict get $stage_count $stage] $path]
  }
}

# Endpoints grouped by register name, without bit index and flop suffix, worst first.
if {$group_by_register_name} {
  set worst_by_group [dict create]
  set count_by_group [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $end {} group
    regsub {/[A-Z]+$} $group {} group
    regsub -all {\[[0-9]+\]} $group {} group
    dict incr count_by_group $group
    set slack [get_property $path slack]
    if {![dict exists $worst_by_group $group] || $slack < [get_property [dict get $worst_by_group $group] slack]} {
      dict set worst_by_group $group $path
    }
  }
  set named {}
  dict for {group path} $worst_by_group {
    lappend named [row $group [dict get $count_by_group $group] $path]
  }
  lappend rows {*}[lsort -real -index 3 $named]
}
if {![llength $rows]} {
  error "no groups to report"
}

# REPORT
set report [open $work/report.txt w]
puts $report "$top at clk_core $period ps, SS corner, LVT cells, unplaced and unbuffered"
puts $report ""
puts $report [format "%-36s %9s %8s %8s  %s" group endpoints arrival slack "worst path"]
set group_worst {}
foreach row $rows {
  lassign $row label count arrival slack from to
  puts $report [format "%-36s %9d %8.1f %8.1f  %s -> %s" $label $count $arrival $slack $from $to]
  if {$group_worst eq "" || $slack < $group_worst} {
    set group_worst $slack
  }
}
set worst_path [lindex [find_timing_paths -path_delay max] 0]
puts $report ""
puts $report [format "worst group slack %.1f ps" $group_worst]
puts $report [format "worst slack %.1f ps, %s -> %s" [get_property $worst_path slack] \
                [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]

# FANOUT
# Clock nets are listed too, marked, since the clock tree is not built yet.
puts $report ""
puts $report [format "%6s  %-5s  %-40s  %s" loads kind net driver]
set wide 0
foreach net [get_nets *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= 64} {
    continue
  }
  set clock_loads [get_pins -quiet -of_objects $net -filter "direction == input && is_clock"]
  set kind [expr {[llength $clock_loads] ? "clock" : "data"}]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set from [expr {[llength $driver] ? [get_full_name [lindex $driver 0]] : "port"}]
  puts $report [format "%6d  %-5s  %-40s  %s" [llength $loads] $kind [get_full_name $net] $from]
  incr wide
}
puts $report "nets over 64 loads: $wide"
puts $report "end of report"
close $report

# WORST PATH
report_checks -path_delay max -fields {fanout} -digits 1
