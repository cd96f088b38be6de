set top atom_unit
set sources {lane_compress lane_booth lane_recode lane_booth_digits sram_128x64 sram_256x64 atom_unit}
set macros {fakeram7_128x64 fakeram_256x64}

# CONSTRAINTS
# Every input comes from a register of the tile control, the density commit or
# the host crossing, and every output goes to a register or a macro. The reset
# has its own bound in the tile and is left out here.
set input_delay 150
set output_delay 100
set untimed_inputs {rst}

# REGISTER GROUPS
set groups {
  slot          cells next_slot*
  issue         cells issue_*
  s1            cells s1_*
  s2            cells s2_*
  s3            cells s3_*
  word_store    cells word_store*
  rb_sum        cells rb_sum*
  energy        cells energy*
  group_buffer  cells group_buffer*
  au            cells au_*
  embedding     cells embedding_*
  derivative    cells derivative_*
  host          cells host_*
}
