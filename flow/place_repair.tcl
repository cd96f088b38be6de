# SETUP REPAIR AFTER PLACEMENT
# The resizer before this hook mends only slew, capacitance and fanout. Timing repair here, with placement parasitics
# and ideal clocks, takes the long paths before the clock tree is built, so that the tree and the repair after it
# start near closure. Hold waits for the tree, whose skew decides it. Sizing, buffering and cloning only: no Vt swap,
# so that SLVT stays where sizing alone chose it.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer,clone" -setup_margin 0
report_worst_slack -max
report_tns -max
