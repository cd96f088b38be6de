# The tile control has no register named s<N>_, so the stage rows of the timing report must fail.
set top tile_ctrl
set sources {tile_ctrl}
set parameters {L 1}
set untimed_inputs {rst}
set group_by_stage 1

set groups {
  phase  cells phase*
}
