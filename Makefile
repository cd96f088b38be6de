WORK ?= build/meam_tile
RESULTS = $(WORK)/results/asap7/meam_tile/base
export TMPDIR = /tmp

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

# Runs repeat exactly only at a fixed thread count. DFFHQx4 has no scan twin, and the platform would overwrite the
# list if it were set in flow/config.mk. The flow's own steps are named in order on one command line and must run one
# after another, so its make runs with -j1 even where this one runs several jobs.
# Global routing runs at 12 threads. The detailed router, the ECO and the hold stages run alone on the 15 cores: their
# memory is the working set of the workers of a batch, 45 to 49 GB at 8 and 12 threads alike (runs/routing.rst,
# Router memory), so the three more threads cost little memory and shorten the longest stages.
NUM_CORES = 8
ROUTE_CORES = 12
DRT_CORES = 15
FLOW_AT = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(1) DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*' $(FLOW_EXTRA)
FLOW = $(call FLOW_AT,$(NUM_CORES))

.PHONY: all test unit synth floorplan place cts grt eco route finish early check-floorplan activity integration power views \
	picture ci ci-early ci-check-floorplan signoff clean
all: signoff

# INPUT DIGESTS
# The flow compares file dates. Each stage here waits on a digest of its own inputs, which is rewritten only when
# their contents change, so a fresh checkout rebuilds once and a touched but unchanged file rebuilds nothing.
RTL = $(shell sed -e 's://.*::' rtl/files.f)
SDC = $(wildcard constraints/*.sdc)
SYNTH_INPUTS = rtl/files.f $(RTL) flow/config.mk flow/synth.tcl $(SDC)
FLOORPLAN_INPUTS = flow/config.mk flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl $(SDC)
PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl flow/pins.tcl flow/fanout_tree.tcl flow/place_repair.tcl flow/supplies.tcl $(SDC)
CTS_INPUTS = flow/config.mk flow/clock_tree.tcl flow/clock_tree_repair.tcl flow/clock_walk.tcl flow/port_clock.tcl $(SDC)
ROUTE_INPUTS = flow/config.mk flow/global_route.tcl flow/clock_walk.tcl flow/vt_swap.tcl $(SDC)
FINISH_INPUTS = flow/config.mk flow/netlist_names.tcl $(SDC)

define digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(WORK)/digest/synth: FORCE
	$(call digest,$(SYNTH_INPUTS))
$(WORK)/digest/floorplan: FORCE
	$(call digest,$(FLOORPLAN_INPUTS))
$(WORK)/digest/place: FORCE
	$(call digest,$(PLACE_INPUTS))
$(WORK)/digest/cts: FORCE
	$(call digest,$(CTS_INPUTS))
$(WORK)/digest/route: FORCE
	$(call digest,$(ROUTE_INPUTS))
$(WORK)/digest/finish: FORCE
	$(call digest,$(FINISH_INPUTS))
FORCE:

# FLOW STAGES
$(RESULTS)/1_synth.odb: $(WORK)/digest/synth
	$(FLOW) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(WORK)/digest/floorplan
	$(FLOW) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(WORK)/digest/place
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(WORK)/digest/cts
	$(FLOW) do-cts

# Global routing repairs electrical rules, setup and hold on its own parasitics, and routes every net again where
# an incremental route after a repair ends in overflow (flow/global_route.tcl).
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(WORK)/digest/route
	$(call FLOW_AT,$(ROUTE_CORES)) run RUN_SCRIPT=flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# The detailed router's memory is the working set of its workers: in run meam_tile13 (12 threads) it rose from 5 to 12
# GB to 36 to 46 GB over each 10 to 12 minutes of its first iterations and fell back as the workers ended, with a peak
# of 46.7 GB under jemalloc, as meam_tile4 held 45 to 49 GB under the C library's allocator (runs/routing.rst, Router
# memory); an ECO on the
# routed database of meam_tile4 reached 32 GB a tenth of the way into its first pass at 8 threads and was killed at
# 46 GB with 57 GB of memory and swap and two other runs beside it. In run meam_tile18 (12 threads, 180,883
# placed instances) it held up to 48.5 GB resident and 60.1 GB with its pages in swap. scripts/memory.sh
# adds a swap file under build/ where the machine has less than ROUTE_MEMORY_GB of memory and swap together, and
# stops with the reason where it cannot. Run nothing else beside the router.
ROUTE_MEMORY_GB = 80
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	scripts/memory.sh $(ROUTE_MEMORY_GB) build/swapfile
	$(call FLOW_AT,$(DRT_CORES)) do-5_2_route do-5_3_fillcell

# ECO on the routed database: extraction (in a session of its own, flow/extract.tcl), clock drivers sized, early port
# registers delayed, electrical, setup and hold repair, incremental global routing and a detailed route of every net
# from its guides (flow/eco.tcl), and the repaired layout extracted once its database is written. Its detailed route
# holds the whole layout as the routing stage's does: in run meam_tile15 it stood at 39.2 GB three minutes into its
# first iteration and was killed at 45.2 GB with a tree stage beside it. It too needs the machine alone.
ECO_INPUTS = flow/config.mk flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/port_clock.tcl flow/clock_walk.tcl $(SDC)
$(WORK)/digest/eco: FORCE
	$(call digest,$(ECO_INPUTS))

# $(call on_extraction,INPUT,STEM,SCRIPT,VARIABLES): the routed database INPUT extracted in a session of its own into
# STEM_before.spef, then the stage's SCRIPT on it, alone on the machine.
define on_extraction
	scripts/memory.sh $(ROUTE_MEMORY_GB) build/swapfile
	$(FLOW) run RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=$(2)_extract EXTRACT_INPUT=$(1) EXTRACT_SPEF=$(2)_before
	$(call FLOW_AT,$(DRT_CORES)) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(2) $(4)
endef

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(WORK)/digest/eco
	$(call on_extraction,5_3_fillcell,5_4_eco,flow/eco.tcl,ECO_INPUT=5_3_fillcell ECO_OUTPUT=5_4_eco)

# Hold on the layout as routed, at SS, TT and FF: extraction in a session of its own, then hold repair on it and a
# detailed route of the nets that the repair touched, every other wire kept (flow/hold_eco.tcl; tests/hold_stage).
# Its router holds the whole layout too.
HOLD_INPUTS = flow/config.mk flow/extract.tcl flow/hold_eco.tcl flow/eco_route.tcl flow/clock_walk.tcl $(SDC)
$(WORK)/digest/hold: FORCE
	$(call digest,$(HOLD_INPUTS))

$(RESULTS)/5_route.odb: $(RESULTS)/5_4_eco.odb $(WORK)/digest/hold
	$(call on_extraction,5_4_eco,5_5_hold,flow/hold_eco.tcl,HOLD_INPUT=5_4_eco HOLD_SPEF=5_5_hold_before HOLD_OUTPUT=5_route)
	$(FLOW) do-5_route.sdc

# The final report writes 6_final.odb, its DEF, netlist and SPEF; the GDS is streamed from that DEF.
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(WORK)/digest/finish
	$(FLOW) do-finish do-gds

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
eco: $(RESULTS)/5_4_eco.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.gds

# CHECKS ON THE LAYOUT
early: $(RESULTS)/3_place.odb
	signoff run signoff/meam_tile.toml --early $<

check-floorplan: $(RESULTS)/3_place.odb
	$(FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECKED_DATABASE=$< CHECKED_STAGE=detailed

# ACTIVITY
# The netlist of the final layout, or of ACTIVITY_DB, runs the workload case and an idle window under Verilator and
# leaves workload.saif and idle.saif for the idle_power check. The final database comes with the GDS.
ACTIVITY_DB = $(RESULTS)/6_final.odb
ACTIVITY_OUT = build/checks/activity
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.gds ;

activity: $(ACTIVITY_DB)
	python3 scripts/activity/activity.py $(ACTIVITY_DB) --build $(ACTIVITY_OUT)

# INTEGRATION
# The pin table, the scan chains, the clock latency at each corner and the power of the final layout, for the
# integration notes. These targets build nothing: they read a finished layout, sign-off's extracted parasitics, the
# scan_shift log and the activity, and stop where one is missing. RUN names the run in the generated files.
RUN ?= $(notdir $(WORK))
SIGNOFF_PARASITICS ?= build/signoff/parasitics
CHECK_LOGS ?= build/checks
INTEGRATION_OUT = $(WORK)/integration

define need
	@for file in $(1); do \
		if [ ! -f $$file ]; then echo "make $@: no $$file ($(2))"; exit 1; fi; \
	done
endef

integration:
	$(call need,$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.sdc,make finish writes the layout)
	$(call need,$(foreach corner,SS TT FF,$(SIGNOFF_PARASITICS)/$(corner).spef),make signoff extracts them)
	$(call need,$(CHECK_LOGS)/scan_shift.log,the scan_shift check of make signoff writes it)
	python3 scripts/integration/pins.py --def $(RESULTS)/6_final.def --sdc $(RESULTS)/6_final.sdc --run $(RUN) \
		--pins doc/integration_pins.inc --supply doc/integration_supply.inc
	python3 scripts/integration/scan.py --log $(CHECK_LOGS)/scan_shift.log --run $(RUN) --include doc/integration_scan.inc
	python3 scripts/integration/clocks.py --db $(RESULTS)/6_final.odb --parasitics $(SIGNOFF_PARASITICS) --run $(RUN) \
		--out $(INTEGRATION_OUT) --include doc/integration_clocks.inc

power:
	$(call need,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.v,make finish writes the layout)
	$(call need,$(ACTIVITY_OUT)/workload.saif $(ACTIVITY_OUT)/idle.saif,make activity writes them)
	python3 scripts/integration/power.py --db $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
		--netlist $(RESULTS)/6_final.v --workload $(ACTIVITY_OUT)/workload.saif --idle $(ACTIVITY_OUT)/idle.saif \
		--run $(RUN) --report $(INTEGRATION_OUT)/power.rpt --include doc/integration_power.inc

# LAYOUT PICTURE
# The README's picture, drawn from an existing final layout: cells coloured by unit, macros named, the die size.
picture:
	$(call need,$(RESULTS)/6_final.odb,make finish writes the layout)
	python3 scripts/layout_picture.py $(RESULTS)/6_final.odb runs/layout.png --run $(RUN)

# HAND-OFF VIEWS
# GDS, LEF, a timing model at each corner, the netlists, SPEF and the SDC of each mode, from the final database.
# The models and their check read sign-off's extraction of each corner, so sign-off runs first. Each OpenROAD
# session holds about 3 GB, and the check runs two at a time.
VIEWS = $(WORK)/views
VIEWS_CORNERS = SS TT FF
VIEWS_PARASITICS = build/signoff/parasitics
VIEWS_CORES = 4
VIEWS_FLOW = $(call FLOW_AT,$(VIEWS_CORES)) run VIEWS_DIR=$(VIEWS)
views: $(RESULTS)/6_final.odb
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/check
	python3 scripts/views/flatten_sdc.py constraints/func.sdc $(VIEWS)/meam_tile_func.sdc --title "meam_tile, functional mode"
	python3 scripts/views/flatten_sdc.py constraints/shift.sdc $(VIEWS)/meam_tile_shift.sdc --title "meam_tile, scan shift mode"
	python3 scripts/views/flatten_sdc.py constraints/func.sdc $(VIEWS)/meam_tile_liberty.sdc --no-clock-driver \
		--title "meam_tile, functional mode for write_timing_model"
	$(VIEWS_FLOW) RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_FLOW) RUN_SCRIPT=flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_$$corner VIEWS_CORNER=$$corner \
			VIEWS_SPEF=$(VIEWS_PARASITICS)/$$corner.spef VIEWS_SDC=$(VIEWS)/meam_tile_liberty.sdc || exit 1; \
	done
	python3 scripts/views/package.py --results $(RESULTS) --parasitics $(VIEWS_PARASITICS) --views $(VIEWS) $(VIEWS_CORNERS)
	python3 scripts/checks/lef_view.py $(VIEWS)
	python3 scripts/checks/liberty_views.py --views $(VIEWS) --db $(RESULTS)/6_final.odb --sdc $(VIEWS)/meam_tile_liberty.sdc \
		$(foreach corner,$(VIEWS_CORNERS),--corner $(corner)=$(VIEWS_PARASITICS)/$(corner).spef) --report $(VIEWS)/check/liberty_views.txt

# TESTS
# Each test is a target of its own and writes under its own folder in build/, so that make -j runs them side by side.
UNIT_RUNS = $(patsubst tests/unit/%/run,test-unit-%,$(wildcard tests/unit/*/run))
UNIT_TESTS = test-model $(UNIT_RUNS) test-latency test-picture test-reset test-hold-stage
.PHONY: $(UNIT_TESTS) test-signoff
test-model:
	python3 tests/test_model.py
$(UNIT_RUNS): test-unit-%:
	tests/unit/$*/run
test-latency:
	tests/latency/run
test-picture:
	tests/picture/run
test-reset:
	python3 scripts/checks/run.py reset_x
test-hold-stage:
	tests/hold_stage/run
unit: $(UNIT_TESTS)
test-signoff:
	signoff run signoff/meam_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
test: unit test-signoff

# CI takes the flow through global placement only. The tests and the flow run side by side, each with its output
# held until it ends; the two checks on the placed database follow, side by side too. The flow and the sign-off
# tests, the longest, are named first so that they start first. The flow skips the stock metrics reports here,
# which no check of CI reads (they take about half a minute a stage).
CI_JOBS = 4
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=recurse FLOW_EXTRA=SKIP_REPORT_METRICS=1 \
		$(RESULTS)/3_3_place_gp.odb test-signoff $(UNIT_TESTS)
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-early ci-check-floorplan
ci-early:
	signoff run signoff/meam_tile.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff_early
ci-check-floorplan:
	$(FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECKED_DATABASE=$(RESULTS)/3_3_place_gp.odb CHECKED_STAGE=global

# SIGN-OFF
# Every check runs even after one fails, so that each leaves its report, and the target fails at the end if any did.
# The activity runs ahead of the routed checks, and idle_power fails without it. The project's own checks read the
# final report's SPEF, not sign-off's, so they run beside the sign-off run (about 78 and 60 minutes), their output
# held in build/checks/routed.log until both end; the views, integration tables and power read both and follow.
# signoff empties build/signoff at the start of its own run only.
ROUTED_CHECKS = stage_slack fanout slvt_share utilization clock_slew idle_power scan_shift
signoff: $(RESULTS)/6_final.gds
	@failed=""; mkdir -p build/checks; \
	( status=0; \
	  $(MAKE) --no-print-directory activity || status=1; \
	  FLOW_RESULTS=$(RESULTS) python3 scripts/checks/run.py $(ROUTED_CHECKS) || status=$$((status | 2)); \
	  $(FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECKED_DATABASE=$(RESULTS)/3_place.odb CHECKED_STAGE=detailed || status=$$((status | 4)); \
	  exit $$status ) > build/checks/routed.log 2>&1 & \
	checks=$$!; \
	signoff run signoff/meam_tile.toml -D results=$(RESULTS) --record --out build/signoff || failed="$$failed signoff"; \
	wait $$checks; status=$$?; cat build/checks/routed.log; \
	[ $$((status & 1)) = 0 ] || failed="$$failed activity"; \
	[ $$((status & 2)) = 0 ] || failed="$$failed checks"; \
	[ $$((status & 4)) = 0 ] || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	$(MAKE) --no-print-directory integration || failed="$$failed integration"; \
	$(MAKE) --no-print-directory power || failed="$$failed power"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed (reports in build/signoff and build/checks)"; exit 1; fi

clean:
	rm -rf $(WORK)
