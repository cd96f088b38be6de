yosys -import

set root [file normalize [file dirname [info script]]/../../..]
set work $root/build/dispatch/synth
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lanes 1
if {[info exists ::env(LANES)]} {
  set lanes $::env(LANES)
}
file mkdir $work

# READ
foreach lib [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty -lib $lib
}
read_slang $root/rtl/lane_dispatch.sv --top lane_dispatch -G L=$lanes

# GENERIC
# As in the flow, Yosys runs no ABC of its own and the kit's adder map is used.
hierarchy -top lane_dispatch
synth -flatten -noabc -top lane_dispatch -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# CLOCK GATES
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE

# FLIP-FLOPS
yosys rename -wire t:\$_*DFF*
# DFFHQx4 has no scan twin and is left out as in the flow.
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use DFFHQx4_ASAP7*
opt
setundef -zero

# LOGIC
# The flow's plain structural mapping, on the LVT cells only.
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set plain [open $work/plain.abc w]
puts $plain "strash\n&get -n\n&nf {D}\n&put"
close $plain

abc -script $work/plain.abc -constr $work/abc.constr -D 889 \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use DFFHQx4_ASAP7* \
  -liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# RESULT
check -assert
tee -o $work/cells.txt stat
write_verilog -noattr $work/lane_dispatch.v
