# The constraints of the flow's own example design gcd on ASAP7, with 30 ps of hold uncertainty, so that its routed
# layout misses hold at every corner and the hold stage (flow/hold_eco.tcl) has work to do.
source $::env(FLOW_HOME)/designs/asap7/gcd/constraint.sdc
set_clock_uncertainty -hold 30 [all_clocks]
