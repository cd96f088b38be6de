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

# The kit's adder map and Yosys's own early ABC pass both give slower arithmetic than ABC alone at the end.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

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
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 2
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
export POST_DETAIL_PLACE_TCL = flow/supplies.tcl
