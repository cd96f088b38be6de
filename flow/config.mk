export PLATFORM = asap7
export DESIGN_NAME = meam_tile
export DESIGN_NICKNAME = meam_tile

# SYNTHESIS
export VERILOG_FILES ?= $(shell sed -e 's://.*::' rtl/files.f)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/synth.tcl
export SDC_FILE = constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC

# LVT gives the flops and clock buffers. SLVT is left to repair, where placed timing needs it.
export ASAP7_USE_VT = LVT RVT SLVT

# The kit's adder map gives slower arithmetic than ABC alone at the end.
export ADDER_MAP_FILE =

# MACROS
MACROS = fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
# The SRAM views are typical only and serve both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is frozen with the RTL: the die that 52% utilization from the synthesis of commit b16cde2 gave at an
# aspect ratio of 1.5:1 and a 2 um core margin (run meam_tile3), so that later netlists keep the outline that chip
# integration plans with.
export DIE_AREA = 0 0 283.348 190.241
export CORE_AREA = 2.052 2.160 281.340 188.190
# The stock floorplan step repairs timing before placement: with no wires and the large-fanout nets not yet buffered
# it read -3.2 ns, ran for over ten minutes and could only size up and swap to SLVT. Placement repair takes timing
# instead, so that step only removes synthesis buffers here.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export PDN_TCL = flow/pdn.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The timing-driven passes of global placement rebuffer every net of the design, and at 300,000 cells they ran for
# over half an hour with no progress. Placement follows routability, and repair after it takes the timing.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
# Nets of large fanout get buffer trees by location before the resizer sees them (see the script).
export POST_GLOBAL_PLACE_TCL = flow/fanout_tree.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/supplies.tcl

# CLOCK TREE
# clock_tree.tcl sets the clock wire RC, puts the unit gates at the root and takes the macro clock pins off.
# clock_tree_repair.tcl hangs the macros on the register tree, reads the SDC again with the tree built and repairs.
# The stock repair after the tree is skipped: it would run with the budgets written at placement, against ideal clocks.
export PRE_CTS_TCL = flow/clock_tree.tcl
export POST_CTS_TCL = flow/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(SDC_FILE)

# A buffer tree in LVT, with BUFx12 at the root and on the trunk.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -root_buf BUFx12_ASAP7_75t_L \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Sign-off times hold on the extracted layout at each corner alone; 5 ps covers the difference from the estimate.
export HOLD_SLACK_MARGIN = 5

# ROUTING AND FINISH
# At about 160,000 cells each of the router's first three iterations takes 4 to 6 CPU hours here, and the later ones
# work only where violations remain. The router stops after iteration 14, or earlier once it is clean, so that a
# run ends in bounded time; what it leaves stands in its DRC report and in sign-off's routing check.
export DETAILED_ROUTE_END_ITERATION = 14
# The platform lets the fakeram macros go without a layout. The fakeregfiles have none either, and without this the
# GDS merge stops on them.
export GDS_ALLOW_EMPTY = fake.*

# No instance may share a net's name in the written netlist.
export PRE_FINAL_REPORT_TCL = flow/netlist_names.tcl
