# The tile control has no register named status, so the timing report must fail.
set top tile_ctrl
set sources {tile_ctrl}
set parameters {L 1}
set untimed_inputs {rst}

set groups {
  phase   cells phase*
  status  cells status_*
}
