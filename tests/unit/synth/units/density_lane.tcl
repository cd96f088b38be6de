set top density_lane
set sources {lane_booth_digits lane_recode lane_compress lane_round lane_rne lane_rne_low lane_sum lane_control lane_front
             lane_monomial lane_quadratic lane_cubic lane_radial lane_gradient lane_scale lane_density_sets density_lane}

# CONSTRAINTS
# The lane's inputs come from registers in the dispatch, the screening unit
# and the table macro, and its outputs go to registers in the commit and the
# force bank.
set input_delay 150
set output_delay 100

# REGISTER GROUPS
set group_by_stage 1
set group_by_register_name 1
