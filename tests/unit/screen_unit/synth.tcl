yosys -import

set root [file normalize [file dirname [info script]]/../../..]
set work $root/build/screen/synth
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work

# READ
foreach lib [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty -lib $lib
}
read_slang $root/rtl/meam_tables_pkg.sv $root/rtl/lane_compress.sv $root/rtl/lane_booth.sv $root/rtl/lane_recode.sv $root/rtl/lane_booth_digits.sv \
  $root/rtl/screen_square.sv $root/rtl/screen_normalize.sv $root/rtl/screen_unit.sv --top screen_unit

# Stage registers keep their names so that slack can be reported by stage.
hierarchy -top screen_unit
foreach stage {p1 p2 p3 p4 s0 s1 s2 s3 s4 s5 s6 s7 s8 s9 s10 s11 s12 s13} {
  setattr -set keep 1 w:${stage}_*
}

# GENERIC
synth -flatten -top screen_unit -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# CLOCK GATES
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE

# MAPPING
# The fractional-drive cells are left out as in the place-and-route flow.
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt
setundef -zero

yosys rename -wire {t:DFF*}

set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $work/abc.constr \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* \
  -liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# RESULT
check -assert
tee -o $work/cells.txt stat
write_verilog -noattr $work/screen_unit.v
