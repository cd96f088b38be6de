set top force_bank
set sources {sram_rf_128x64 force_bank}
set parameters {L 1}
set macros {fakeregfile_128x64}

# CONSTRAINTS
# Every input comes from a register of the lanes, the dispatch, the tile
# control or the output stage, and every output goes to a register. The output
# stage sits at the east pins, so its valid and ready are given a long wire on
# top of the usual delay. The reset has its own bound in the tile and is left
# out here.
set input_delay 150
set output_delay 100
set port_delays {
  input  420  {east_valid east_ready}
}
set untimed_inputs {rst}

# REGISTER GROUPS
set groups {
  held       cells held_*
  s1         cells s1_*
  s2         cells s2_*
  s3         cells s3_*
  s4         cells s4_*
  base_pick  cells base_pick*
  recorded   cells recorded*
  drain      cells drain_*
  read_half  cells read_half*
  g_macro    cells g_macro*
}
