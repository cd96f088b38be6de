# EXTRACTION OF A ROUTED DATABASE, IN A SESSION OF ITS OWN
# The ECO stage reads the parasitics of the routed layout from the file that this session writes. Extraction
# rewrites each net's routed wire in memory (it orders the wire's paths for its resistor network), and a detailed
# route in the same session reads the rewritten wires as broken: in run meam_tile19 the ECO stage that extracted
# first counted 3.86 million violations after 70% of its router's first pass. The router's own check found 32 in a
# 20 by 20 um window of the routed database, and 44,673 in the same window once it had been extracted in memory
# (shorts, non-rectangular shapes and minimum area, runs/routing.rst). The stock final report, likewise, writes its
# database before it extracts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_INPUT).odb 3_place.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF).spef
