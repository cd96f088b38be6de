# The RTL has no module tile_control, so synthesis must fail.
set top tile_control
set sources {tile_ctrl}
set parameters {L 1}
set untimed_inputs {rst}

set groups {
  phase  cells phase*
}
