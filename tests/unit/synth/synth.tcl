yosys -import

set root [file normalize [file dirname [info script]]/../../..]
set work $::env(UNIT_WORK)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work

# SETTINGS
set parameters {}
set macros {}
set keep_wires {}
set mapping plain
set flop_dont_use {}
source $::env(UNIT_SETTINGS)

# READ
foreach lib [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty -lib $lib
}
foreach macro $macros {
  read_liberty -lib $lib_dir/$macro.lib
}

set files {}
foreach name $sources {
  set file $root/rtl/$name.sv
  if {![file exists $file]} {
    error "no file $file"
  }
  lappend files $file
}
set overrides {}
foreach {name value} $parameters {
  if {$name eq "L" && [info exists ::env(LANES)]} {
    set value $::env(LANES)
  }
  lappend overrides -G $name=$value
}
read_slang {*}$files --top $top {*}$overrides
hierarchy -top $top

# Registers found by their stage wires in the timing report keep those wires.
foreach pattern $keep_wires {
  setattr -set keep 1 w:$pattern
}

# GENERIC
# The plain mapping takes the flow's steps: no early ABC pass, Kogge-Stone carry logic.
set adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
if {$mapping eq "speed"} {
  synth -flatten -top $top -extra-map $adders
} else {
  synth -flatten -noabc -top $top -run :fine -extra-map $adders
  synth -noabc -top $top -run fine: -extra-map $adders
}
opt -purge

# CLOCK GATES
# As in the flow, groups of eight registers or fewer are not gated.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 9

# FLIP-FLOPS
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*}
foreach pattern $flop_dont_use {
  lappend dont_use -dont_use $pattern
}
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt
setundef -zero

# LOGIC
# LVT cells only. The plain script is the flow's structural mapping, and the speed script is the stock one.
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

if {$mapping eq "speed"} {
  set script [list -script $::env(FLOW_HOME)/scripts/abc_speed.script]
} else {
  set plain [open $work/plain.abc w]
  puts $plain "strash\n&get -n\n&nf {D}\n&put"
  close $plain
  set script [list -script $work/plain.abc -D 889]
}
abc {*}$script -constr $work/abc.constr {*}$dont_use \
  -liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# RESULT
check -assert
tee -o $work/cells.txt stat
write_verilog -noattr $work/netlist.v
