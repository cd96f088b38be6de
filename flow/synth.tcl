source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# UNITS KEPT THROUGH MAPPING
# Each unit keeps its own module until the cells are mapped, so that synth_units.txt counts them by unit.
set units {stream_skid lane_dispatch screen_unit density_lane radial_table density_commit atom_unit force_bank force_out tile_ctrl ahb_slave cdc_ahb}
setattr -mod -set keep_hierarchy 1 {*}[lmap unit $units {string cat $unit *}]

# COARSE AND FINE
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# Yosys ties the test enable of its own gates low. scan_swap.tcl moves them onto scan_en with the flops.
clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE

# FLIP-FLOPS
yosys rename -wire t:\$_*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
# A plain structural mapping replaces the flow's speed script, which turned wide adders into ripple chains
# (a lane stage went from -152 to 0 ps after placement). SLVT is kept out and left to timing repair, which
# holds it to the cells that need it.
set plain [open $::env(OBJECTS_DIR)/plain.abc w]
puts $plain "strash\n&get -n\n&nf {D}\n&put"
close $plain
abc {*}[lreplace $abc_args 1 1 $::env(OBJECTS_DIR)/plain.abc] -dont_use *_ASAP7_75t_SL -dont_use *_ASAP7_75t_R
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
tee -o $::env(REPORTS_DIR)/synth_units.txt stat {*}$lib_args

# FLAT NETLIST
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
