set top density_commit
set sources {sram_256x128 density_commit}
set parameters {L 1}
set macros {fakeram_256x128}

# CONSTRAINTS
# Every input comes from a register of the lanes, the dispatch, the atom unit
# or the tile control, and every output goes to a register. The reset has its
# own bound in the tile and is left out here.
set input_delay 150
set output_delay 100
set untimed_inputs {rst}

# REGISTER GROUPS
set groups {
  flight       cells flight_*
  target       cells target*
  sum_q        cells sum_q*
  stage_data   cells stage_data*
  written      cells written*
  mem_rdata    cells mem_rdata*
  mask_return  cells mask_return*
  host         cells host_*
  row          cells row_*
  complete     cells complete*
  g_word       cells g_word*
}
