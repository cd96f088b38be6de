set top lane_dispatch
set sources {lane_dispatch}
set parameters {L 1}

# MAPPING
# DFFHQx4 has no scan twin and is left out as in the flow.
set flop_dont_use {DFFHQx4_ASAP7*}

# CONSTRAINTS
# The west ports keep the specification's 355 ps budget. The other inputs come
# from registers of the neighbouring units. The displacement to the screening
# unit passes its rounding and clamp (about 390 ps) before the first register
# there, and the other outputs go to registers.
set input_delay 100
set output_delay 100
set port_delays {
  input   355  {pair_valid pair_data* trip_valid trip_data*}
  output  355  {pair_ready trip_ready}
  output  400  scr_pair_d*
}

# PATH GROUPS
# Register paths, west-port paths and paths into the screening unit are
# reported apart, since only the first are limited by the logic here alone.
set groups {
  register          registers from registers
  west_to_register  registers from ports pair_valid pair_data* trip_valid trip_data*
  ready             cells pair_ready* trip_ready* step_ready*
  screening         ports scr_pair*
  outputs           outputs
  gate_enables      gates
}

# The tree of the layout clocks a gate 115 to 230 ps ahead of its registers.
set gate_clock_early 160
