WORK ?= build/meam_tile
RESULTS = $(WORK)/results/asap7/meam_tile/base
export TMPDIR = /tmp

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

# Runs repeat exactly only at a fixed thread count. DFFHQx4 has no scan twin, and the platform would overwrite the
# list if it were set in flow/config.mk.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=8 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*'

.PHONY: all test unit synth floorplan place early check-floorplan ci signoff clean
all: signoff

# INPUT DIGESTS
# The flow compares file dates. Each stage here waits on a digest of its own inputs, which is rewritten only when
# their contents change, so a fresh checkout rebuilds once and a touched but unchanged file rebuilds nothing.
RTL = $(shell sed -e 's://.*::' rtl/files.f)
SDC = $(wildcard constraints/*.sdc)
SYNTH_INPUTS = rtl/files.f $(RTL) flow/config.mk flow/synth.tcl $(SDC)
FLOORPLAN_INPUTS = flow/config.mk flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl $(SDC)
PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl flow/pins.tcl flow/fanout_tree.tcl flow/place_repair.tcl flow/supplies.tcl $(SDC)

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

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# CHECKS ON THE LAYOUT
early: $(RESULTS)/3_place.odb
	signoff run signoff/meam_tile.toml --early $<

check-floorplan: $(RESULTS)/3_place.odb
	$(FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECKED_DATABASE=$< CHECKED_STAGE=detailed

# TESTS
unit:
	python3 tests/test_model.py
	for run in $(wildcard tests/unit/*/run); do $$run || exit 1; done
	tests/latency/run
	python3 scripts/checks/run.py reset_x

test: unit
	signoff run signoff/meam_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci

# CI takes the flow through global placement only.
ci: test $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/meam_tile.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff_early
	$(FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECKED_DATABASE=$(RESULTS)/3_3_place_gp.odb CHECKED_STAGE=global

# The flow stops after placement for now: clock tree, routing and the full sign-off run come next.
signoff: early check-floorplan
	@echo "make signoff: placement and its checks only; routing and the full sign-off run are not in the flow yet"

clean:
	rm -rf $(WORK)
