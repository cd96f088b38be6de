yosys -import

set root [file normalize [file dirname [info script]]/../../..]
set work $root/build/force_bank/synth
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work

# READ
foreach lib [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty -lib $lib
}
foreach macro {fakeregfile_128x64} {
  read_liberty -lib $lib_dir/$macro.lib
}
read_slang $root/rtl/sram_rf_128x64.sv $root/rtl/force_bank.sv --top force_bank -G L=1

# GENERIC
# As in the flow: no early ABC pass, Kogge-Stone carry logic.
hierarchy -top force_bank
synth -flatten -top force_bank -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# CLOCK GATES
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE

# MAPPING
# The flow's plain structural mapping, LVT only.
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt
setundef -zero

set plain [open $work/plain.abc w]
puts $plain "strash\n&get -n\n&nf {D}\n&put"
close $plain
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

abc -script $work/plain.abc -D 889 -constr $work/abc.constr \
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
write_verilog -noattr $work/force_bank.v
