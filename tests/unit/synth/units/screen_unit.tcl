set top screen_unit
set sources {meam_tables_pkg lane_compress lane_booth lane_recode lane_booth_digits screen_square screen_normalize screen_unit}

# MAPPING
# Yosys's own ABC pass and the stock speed script, not the flow's plain mapping.
set mapping speed
set keep_wires {p1_* p2_* p3_* p4_* s0_* s1_* s2_* s3_* s4_* s5_* s6_* s7_* s8_* s9_* s10_* s11_* s12_* s13_*}

# CONSTRAINTS
# The pair inputs come from registers and a short mux in lane_dispatch, and the
# factor goes to a register in the lanes. The triplet fields come straight from
# the west port with its 355 ps budget, and trip_valid also passes the
# dispatch's tag compare (about 170 ps).
set input_delay 150
set output_delay 100
set port_delays {
  input  355  {trip_rik2* trip_rjk2* trip_last}
  input  525  trip_valid
}

# STAGES
# A register is found from the stage wire on its output, under any other name
# that the net also carries. The valid register of the factor drives its output
# port directly, so its net has only the port's name.
set groups {
  p1   nets p1_*
  p2   nets p2_*
  p3   nets p3_*
  p4   nets p4_*
  s0   nets s0_*
  s1   nets s1_*
  s2   nets s2_*
  s3   nets s3_*
  s4   nets s4_*
  s5   nets s5_*
  s6   nets s6_*
  s7   nets s7_*
  s8   nets s8_*
  s9   nets s9_*
  s10  nets s10_*
  s11  nets s11_*
  s12  nets s12_*
  s13  nets s13_* factor_valid
}
