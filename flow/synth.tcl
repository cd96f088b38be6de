source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# UNITS KEPT THROUGH MAPPING
# Each unit keeps its own module until the cells are mapped, so that synth_units.txt counts them by unit.
set units {stream_skid lane_dispatch screen_unit density_lane radial_table density_commit atom_unit force_bank force_out tile_ctrl ahb_slave cdc_ahb}
setattr -mod -set keep_hierarchy 1 {*}[lmap unit $units {string cat $unit *}]

# COARSE
# Every register of the RTL stays a flip-flop of its own, so that the formal comparison with the RTL pairs each one
# by name. With -keepdc, opt_merge does not join equal flip-flops (the lane's fanout copies among them) and opt_dff
# and wreduce do not turn one into a constant. Yosys's FSM recoding is left out for the same reason.
yosys proc
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc

# REGISTER ARRAYS
# The front end passes unpacked arrays on as memories. They are mapped to one register per word, without widening
# (memory_share joined neighbouring words, so that bank_delay[1] became bank_delay[0][3:2]) and without moving
# output registers into the read ports.
memory -nomap -nowiden -nordff
memory_map

# FINE
opt -fast -full -keepdc
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
chformal -remove
delete t:\$print

# FLIP-FLOP NAMES
# Each flip-flop is named after the register it was written as before the first purge. The purge lets an equal net
# of another name take over the output (q_full for the low bits of s4_crange_sum).
yosys rename -wire t:\$_*DFF*
opt -purge -keepdc

# CLOCK GATES
# Yosys ties the test enable of its own gates low. scan_swap.tcl moves them onto scan_en with the flops.
# Groups of eight registers or fewer keep their enable in a multiplexer. A gate hangs 115 to 230 ps up the tree
# from its registers (run meam_tile7), which the small groups of the dispatch, whose enables follow from the west
# ports, cannot spare, and a gate of so few registers saves little power.
# The dispatch's coefficient and place atoms take the fetch decision on the pair port as their enable, and their two
# groups of seven share one gate (-78 ps on its enable at global route in run meam_tile9), so they keep the enable in
# a multiplexer too. So do the prepared pair (prep_d, prep_nbr, prep_home and the rest) and the screened tag with its
# copies (screen_tag, tag_copy), whose enables follow from the pending pair and the triplet port: on the balanced tree
# of run meam_tile17 their gates missed by 70.5 and 43.4 ps on the enable, with clock pins 180 ps ahead of their
# registers and a gate setup of 51 to 61 ps. clockgate itself skips a module that is only partly selected.
dffunmap -ce-only {lane_dispatch*/w:coef_atom*} {lane_dispatch*/w:place_atom*} {lane_dispatch*/w:prep_*} \
    {lane_dispatch*/w:screen_tag*} {lane_dispatch*/w:tag_copy*} %u %u %u %u %ci1
clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE -min_net_size 9

# FLIP-FLOPS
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
