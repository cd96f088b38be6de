set top tile_ctrl
set sources {tile_ctrl}
set parameters {L 1}

# CONSTRAINTS
# Every input comes from a register of the host crossing, the dispatch, a unit
# or the output stage, and every output goes to a register. The reset has its
# own bound in the tile and is left out here.
set input_delay 150
set output_delay 100
set untimed_inputs {rst}

# REGISTER GROUPS
set groups {
  phase       cells phase*
  weight      cells weight*
  cmin        cells cmin*
  crange      cells crange*
  hold        cells hold*
  held_q      cells held_q*
  host_rdata  cells host_rdata*
  host_ack    cells host_ack*
  mem         cells mem_*
  count       cells count_*
  enable      cells enable_*
  linger      cells linger_*
}
