yosys -import

set root [file normalize [file dirname [info script]]/../../..]
set work $root/build/lane/synth
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work

# READ
foreach lib [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty -lib $lib
}
set files {}
foreach name {lane_booth_digits lane_recode lane_compress lane_round lane_rne lane_rne_low lane_sum lane_control lane_front
              lane_monomial lane_quadratic lane_cubic lane_radial lane_gradient lane_scale lane_density_sets density_lane} {
  lappend files $root/rtl/$name.sv
}
read_slang {*}$files --top density_lane
hierarchy -top density_lane

# COARSE AND FINE
# The same steps as the flow's synthesis, on the lane alone.
synth -flatten -noabc -top density_lane -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -noabc -top density_lane -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# CLOCK GATES
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE

# FLIP-FLOPS
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt
setundef -zero

# LOGIC
set plain [open $work/plain.abc w]
puts $plain "strash\n&get -n\n&nf {D}\n&put"
close $plain

set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

abc -script $work/plain.abc -constr $work/abc.constr -D 889 \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* \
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
write_verilog -noattr $work/density_lane.v
