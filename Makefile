# ============================================================================
# Makefile  Implementation flow of the tile binner
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
THREADS     := 4
BUILD       := build
OPENROAD    := openroad -threads $(THREADS) -no_init -no_splash -exit
YOSYS       := yosys

export FLOW_HOME

# A tool's log goes to the level's logs folder, and its tail to the console
# when it fails.
run = { time $(2) ; } > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

.PHONY: all FORCE
all: slice-place top-place

FORCE:

# ============================================================================
# Inputs
# ============================================================================

json_files  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SLICE_RTL   := $(call json_files,designs/bin_slice.json)
TOP_RTL     := $(call json_files,design.json)
COMMON_TCL  := flow/common/platform.tcl flow/common/session.tcl flow/common/scan.tcl

# A stage reruns when the content of its inputs changes, not their dates:
# each stamp is rewritten only when the digest of its files differs.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Slice
# ============================================================================

SLICE       := $(BUILD)/bin_slice
SLICE_ENV   := LEVEL=bin_slice BUILD_DIR=$(SLICE)

$(SLICE)/stamps/synth: FORCE designs/bin_slice.json $(SLICE_RTL) flow/common/synth.tcl flow/common/platform.tcl flow/bin_slice/setup.tcl
	$(stamp)

$(SLICE)/stamps/floorplan: FORCE $(COMMON_TCL) flow/bin_slice/setup.tcl flow/bin_slice/floorplan.tcl flow/sdc/bin_slice.sdc
	$(stamp)

$(SLICE)/stamps/place: FORCE $(COMMON_TCL) flow/bin_slice/setup.tcl flow/bin_slice/place.tcl flow/sdc/bin_slice.sdc
	$(stamp)

$(SLICE)/stamps/abstract: FORCE $(COMMON_TCL) flow/common/abstract.tcl flow/sdc/bin_slice.sdc
	$(stamp)

$(SLICE)/1_synth.v: $(SLICE)/stamps/synth
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	$(call run,$(SLICE)/logs/1_synth.log,$(SLICE_ENV) OUT_DIR=$(SLICE)/reports NETLIST=$@ \
	  RTL_FILES="$(SLICE_RTL)" $(YOSYS) -c flow/common/synth.tcl)

$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.v $(SLICE)/stamps/floorplan
	$(call run,$(SLICE)/logs/2_floorplan.log,$(SLICE_ENV) $(OPENROAD) flow/bin_slice/floorplan.tcl)

$(SLICE)/3_place.odb: $(SLICE)/2_floorplan.odb $(SLICE)/stamps/place
	$(call run,$(SLICE)/logs/3_place.log,$(SLICE_ENV) $(OPENROAD) flow/bin_slice/place.tcl)

# Each corner's timing model is written in a session of its own.
SLICE_VIEWS := $(SLICE)/bin_slice.lef $(foreach corner,slow fast typical,$(SLICE)/bin_slice_$(corner).lib)

$(SLICE)/bin_slice_%.lib: $(SLICE)/3_place.odb $(SLICE)/stamps/abstract
	$(call run,$(SLICE)/logs/abstract_$*.log,$(SLICE_ENV) VIEW=lib CORNER=$* $(OPENROAD) flow/common/abstract.tcl)

$(SLICE)/bin_slice.lef: $(SLICE)/3_place.odb $(SLICE)/stamps/abstract
	$(call run,$(SLICE)/logs/abstract_lef.log,$(SLICE_ENV) VIEW=lef $(OPENROAD) flow/common/abstract.tcl)

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-check
slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place:     $(SLICE)/3_place.odb
slice-abstract:  $(SLICE_VIEWS)

slice-check: $(SLICE)/3_place.odb
	$(call run,$(SLICE)/logs/check_floorplan.log,$(SLICE_ENV) $(OPENROAD) flow/check_floorplan.tcl)

# ============================================================================
# Top
# ============================================================================

TOP         := $(BUILD)/binner
TOP_ENV     := LEVEL=binner BUILD_DIR=$(TOP)

$(TOP)/stamps/synth: FORCE design.json $(TOP_RTL) flow/common/synth.tcl flow/common/platform.tcl flow/binner/setup.tcl
	$(stamp)

$(TOP)/stamps/floorplan: FORCE $(COMMON_TCL) flow/binner/setup.tcl flow/binner/floorplan.tcl flow/sdc/binner.sdc
	$(stamp)

$(TOP)/stamps/place: FORCE $(COMMON_TCL) flow/binner/setup.tcl flow/binner/place.tcl flow/sdc/binner.sdc
	$(stamp)

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(call run,$(TOP)/logs/1_synth.log,$(TOP_ENV) OUT_DIR=$(TOP)/reports NETLIST=$@ \
	  RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/common/synth.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/stamps/floorplan $(SLICE_VIEWS)
	$(call run,$(TOP)/logs/2_floorplan.log,$(TOP_ENV) $(OPENROAD) flow/binner/floorplan.tcl)

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP)/stamps/place
	$(call run,$(TOP)/logs/3_place.log,$(TOP_ENV) $(OPENROAD) flow/binner/place.tcl)

.PHONY: top-synth top-floorplan top-place top-check
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place:     $(TOP)/3_place.odb

top-check: $(TOP)/3_place.odb
	$(call run,$(TOP)/logs/check_floorplan.log,$(TOP_ENV) $(OPENROAD) flow/check_floorplan.tcl)

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci-slice-place
ci-slice-place: slice-place slice-check

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: clean-slice clean-top
clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

# ============================================================================
# Landing checks, models and pictures
# ============================================================================

.PHONY: ci model picture

ci:
	bash tests/ci.sh

model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model/murphi all OUT=$(abspath $(BUILD))/model

# The picture is committed with this generator: runs/binner_placed.png.
picture: $(TOP)/3_place.odb
	DATABASE=$(TOP)/3_place.odb PICTURE=runs/binner_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/picture.tcl

# Global route of the placed top, for congestion; run 008 of the run table
.PHONY: top-route-estimate
top-route-estimate: $(TOP)/3_place.odb
	$(call run,$(TOP)/logs/route_estimate.log,$(TOP_ENV) $(OPENROAD) flow/common/route_estimate.tcl)
