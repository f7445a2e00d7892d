# ============================================================================
# Makefile  Implementation flow of the tile binner
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
THREADS     := 4
BUILD       := build
OPENROAD    := openroad -threads $(THREADS) -no_init -no_splash -exit
WIDE_THREADS := 8
OPENROAD_WIDE := openroad -threads $(WIDE_THREADS) -no_init -no_splash -exit
YOSYS       := yosys
STREAM      := QT_QPA_PLATFORM=offscreen klayout -zz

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
BUILT_TCL   := $(COMMON_TCL) flow/common/built.tcl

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

$(SLICE)/stamps/floorplan: FORCE $(COMMON_TCL) flow/bin_slice/setup.tcl flow/bin_slice/floorplan.tcl flow/sdc/bin_slice.sdc flow/bin_slice/pins.tcl
	$(stamp)

$(SLICE)/stamps/place: FORCE $(COMMON_TCL) flow/bin_slice/setup.tcl flow/bin_slice/place.tcl flow/sdc/bin_slice.sdc
	$(stamp)

$(SLICE)/stamps/cts: FORCE $(BUILT_TCL) flow/bin_slice/setup.tcl flow/bin_slice/clock.tcl flow/common/cts.tcl flow/sdc/bin_slice.sdc
	$(stamp)

$(SLICE)/stamps/groute: FORCE $(BUILT_TCL) flow/bin_slice/setup.tcl flow/bin_slice/clock.tcl flow/common/groute.tcl flow/sdc/bin_slice.sdc
	$(stamp)

$(SLICE)/stamps/route: FORCE $(BUILT_TCL) flow/bin_slice/setup.tcl flow/bin_slice/clock.tcl flow/common/route.tcl flow/sdc/bin_slice.sdc
	$(stamp)

$(SLICE)/stamps/eco: FORCE $(BUILT_TCL) flow/bin_slice/setup.tcl flow/bin_slice/clock.tcl flow/common/eco.tcl flow/bin_slice/eco.tcl flow/sdc/bin_slice.sdc
	$(stamp)

$(SLICE)/stamps/swap: FORCE $(BUILT_TCL) flow/bin_slice/setup.tcl flow/bin_slice/clock.tcl flow/common/swap.tcl flow/bin_slice/eco.tcl flow/sdc/bin_slice.sdc
	$(stamp)

$(SLICE)/stamps/final: FORCE $(BUILT_TCL) flow/bin_slice/setup.tcl flow/bin_slice/clock.tcl flow/common/final.tcl flow/common/stream.py flow/sdc/bin_slice.sdc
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

$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb $(SLICE)/stamps/cts
	$(call run,$(SLICE)/logs/4_cts.log,$(SLICE_ENV) $(OPENROAD) flow/common/cts.tcl)

$(SLICE)/5_1_groute.odb: $(SLICE)/4_cts.odb $(SLICE)/stamps/groute
	$(call run,$(SLICE)/logs/5_1_groute.log,$(SLICE_ENV) $(OPENROAD_WIDE) flow/common/groute.tcl)

$(SLICE)/5_route.odb: $(SLICE)/5_1_groute.odb $(SLICE)/stamps/route
	$(call run,$(SLICE)/logs/5_route.log,$(SLICE_ENV) $(OPENROAD_WIDE) flow/common/route.tcl)

$(SLICE)/5_3_eco.odb: $(SLICE)/5_route.odb $(SLICE)/stamps/eco
	$(call run,$(SLICE)/logs/5_3_eco.log,$(SLICE_ENV) $(OPENROAD_WIDE) flow/common/eco.tcl)

$(SLICE)/5_4_swap.odb: $(SLICE)/5_3_eco.odb $(SLICE)/stamps/swap
	$(call run,$(SLICE)/logs/5_4_swap.log,$(SLICE_ENV) $(OPENROAD_WIDE) flow/common/swap.tcl)

$(SLICE)/final.odb: $(SLICE)/5_4_swap.odb $(SLICE)/stamps/final
	$(call run,$(SLICE)/logs/6_final.log,$(SLICE_ENV) $(OPENROAD) flow/common/final.tcl)

$(SLICE)/final.gds: $(SLICE)/final.odb
	$(call run,$(SLICE)/logs/6_stream.log,$(SLICE_ENV) $(STREAM) -rd def_file=$(SLICE)/final.def -rd out=$@ -r flow/common/stream.py)

# Each corner's timing model is written in a session of its own. The views
# of the routed slice serve the top; those of the placed slice serve only
# the landing checks, before the slice is routed.
VIEW_CORNERS  := slow fast typical
SLICE_VIEWS   := $(SLICE)/bin_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE)/bin_slice_$(corner).lib)
PLACED_VIEWS  := $(SLICE)/placed/bin_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE)/placed/bin_slice_$(corner).lib)

$(SLICE)/bin_slice_%.lib: $(SLICE)/final.odb $(SLICE)/stamps/abstract
	$(call run,$(SLICE)/logs/view_$*.log,$(SLICE_ENV) VIEW=lib CORNER=$* STAGE=final VIEW_DIR=$(SLICE) $(OPENROAD) flow/common/abstract.tcl)

# The slice's mean register clock arrival at a corner is written beside
# that corner's timing view; the top's tree balances against it.
$(SLICE)/bin_slice_%_clock.txt: $(SLICE)/bin_slice_%.lib
	@test -f $@

$(SLICE)/bin_slice.lef: $(SLICE)/final.odb $(SLICE)/stamps/abstract
	$(call run,$(SLICE)/logs/view_lef.log,$(SLICE_ENV) VIEW=lef CORNER=slow STAGE=final VIEW_DIR=$(SLICE) $(OPENROAD) flow/common/abstract.tcl)

$(SLICE)/placed/bin_slice_%.lib: $(SLICE)/3_place.odb $(SLICE)/stamps/abstract
	$(call run,$(SLICE)/logs/placed_view_$*.log,$(SLICE_ENV) VIEW=lib CORNER=$* STAGE=3_place VIEW_DIR=$(SLICE)/placed $(OPENROAD) flow/common/abstract.tcl)

$(SLICE)/placed/bin_slice.lef: $(SLICE)/3_place.odb $(SLICE)/stamps/abstract
	$(call run,$(SLICE)/logs/placed_view_lef.log,$(SLICE_ENV) VIEW=lef CORNER=slow STAGE=3_place VIEW_DIR=$(SLICE)/placed $(OPENROAD) flow/common/abstract.tcl)

# The slice's pin places, committed as flow/bin_slice/pins.tcl and read by
# its floorplan. Rewrite them only with the top's floorplan in mind: the top
# is routed to them.
.PHONY: slice-pins
slice-pins: $(SLICE)/3_place.odb
	$(SLICE_ENV) DATABASE=$(SLICE)/3_place.odb OUTPUT=flow/bin_slice/pins.tcl $(OPENROAD) flow/bin_slice/write_pins.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-abstract slice-placed-views slice-check
slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place:     $(SLICE)/3_place.odb
slice-cts:       $(SLICE)/4_cts.odb
slice-route:     $(SLICE)/5_route.odb
slice-final:     $(SLICE)/final.odb $(SLICE)/final.gds
slice-abstract:  $(SLICE_VIEWS)
slice-placed-views: $(PLACED_VIEWS)

slice-check: $(SLICE)/3_place.odb
	$(call run,$(SLICE)/logs/check_floorplan.log,$(SLICE_ENV) $(OPENROAD) flow/check_floorplan.tcl)

# ============================================================================
# Top
# ============================================================================

TOP         := $(BUILD)/binner
# The top may be built against views of an earlier slice run
# (SLICE_VIEW_DIR=FOLDER); sign-off always reads the slice's own.
SLICE_VIEW_DIR ?= $(SLICE)
TOP_VIEWS_IN   := $(SLICE_VIEW_DIR)/bin_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEW_DIR)/bin_slice_$(corner).lib)
TOP_CLOCKS_IN  := $(foreach corner,slow fast,$(SLICE_VIEW_DIR)/bin_slice_$(corner)_clock.txt)
TOP_ENV     := LEVEL=binner BUILD_DIR=$(TOP) BLOCK_VIEWS=$(SLICE_VIEW_DIR)

$(TOP)/stamps/synth: FORCE design.json $(TOP_RTL) flow/common/synth.tcl flow/common/platform.tcl flow/binner/setup.tcl
	$(stamp)

$(TOP)/stamps/floorplan: FORCE $(COMMON_TCL) flow/binner/setup.tcl flow/binner/floorplan.tcl flow/sdc/binner.sdc
	$(stamp)

$(TOP)/stamps/place: FORCE $(COMMON_TCL) flow/binner/setup.tcl flow/binner/place.tcl flow/sdc/binner.sdc
	$(stamp)

$(TOP)/stamps/cts: FORCE $(BUILT_TCL) flow/binner/setup.tcl flow/binner/clock.tcl flow/common/cts.tcl flow/sdc/binner.sdc
	$(stamp)

$(TOP)/stamps/groute: FORCE $(BUILT_TCL) flow/binner/setup.tcl flow/binner/clock.tcl flow/common/groute.tcl flow/sdc/binner.sdc
	$(stamp)

$(TOP)/stamps/route: FORCE $(BUILT_TCL) flow/binner/setup.tcl flow/binner/clock.tcl flow/common/route.tcl flow/sdc/binner.sdc
	$(stamp)

$(TOP)/stamps/eco: FORCE $(BUILT_TCL) flow/binner/setup.tcl flow/binner/clock.tcl flow/common/eco.tcl flow/binner/eco.tcl flow/sdc/binner.sdc
	$(stamp)

$(TOP)/stamps/swap: FORCE $(BUILT_TCL) flow/binner/setup.tcl flow/binner/clock.tcl flow/common/swap.tcl flow/binner/eco.tcl flow/binner/swap.tcl flow/sdc/binner.sdc
	$(stamp)

$(TOP)/stamps/final: FORCE $(BUILT_TCL) flow/binner/setup.tcl flow/binner/clock.tcl flow/common/final.tcl flow/common/stream.py flow/sdc/binner.sdc
	$(stamp)

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(call run,$(TOP)/logs/1_synth.log,$(TOP_ENV) OUT_DIR=$(TOP)/reports NETLIST=$@ \
	  RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/common/synth.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/stamps/floorplan $(TOP_VIEWS_IN)
	$(call run,$(TOP)/logs/2_floorplan.log,$(TOP_ENV) $(OPENROAD) flow/binner/floorplan.tcl)

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP)/stamps/place
	$(call run,$(TOP)/logs/3_place.log,$(TOP_ENV) $(OPENROAD) flow/binner/place.tcl)

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TOP)/stamps/cts $(TOP_CLOCKS_IN)
	$(call run,$(TOP)/logs/4_cts.log,$(TOP_ENV) $(OPENROAD_WIDE) flow/common/cts.tcl)

$(TOP)/5_1_groute.odb: $(TOP)/4_cts.odb $(TOP)/stamps/groute
	$(call run,$(TOP)/logs/5_1_groute.log,$(TOP_ENV) $(OPENROAD_WIDE) flow/common/groute.tcl)

$(TOP)/5_route.odb: $(TOP)/5_1_groute.odb $(TOP)/stamps/route
	$(call run,$(TOP)/logs/5_route.log,$(TOP_ENV) $(OPENROAD_WIDE) flow/common/route.tcl)

$(TOP)/5_3_eco.odb: $(TOP)/5_route.odb $(TOP)/stamps/eco
	$(call run,$(TOP)/logs/5_3_eco.log,$(TOP_ENV) $(OPENROAD_WIDE) flow/common/eco.tcl)

$(TOP)/5_4_swap.odb: $(TOP)/5_3_eco.odb $(TOP)/stamps/swap
	$(call run,$(TOP)/logs/5_4_swap.log,$(TOP_ENV) $(OPENROAD_WIDE) flow/common/swap.tcl)

$(TOP)/final.odb: $(TOP)/5_4_swap.odb $(TOP)/stamps/final
	$(call run,$(TOP)/logs/6_final.log,$(TOP_ENV) $(OPENROAD_WIDE) flow/common/final.tcl)

$(TOP)/final.gds: $(TOP)/final.odb $(SLICE)/final.gds
	$(call run,$(TOP)/logs/6_stream.log,$(TOP_ENV) $(STREAM) -rd def_file=$(TOP)/final.def -rd out=$@ -r flow/common/stream.py)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-check
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place:     $(TOP)/3_place.odb
top-cts:       $(TOP)/4_cts.odb
top-route:     $(TOP)/5_route.odb
top-final:     $(TOP)/final.odb $(TOP)/final.gds

top-check: $(TOP)/3_place.odb
	$(call run,$(TOP)/logs/check_floorplan.log,$(TOP_ENV) $(OPENROAD) flow/check_floorplan.tcl)

# ============================================================================
# Hand-off views
# ============================================================================

# The top's own abstract and timing views, each corner in a session of its own
TOP_VIEWS := $(TOP)/binner.lef $(foreach corner,$(VIEW_CORNERS),$(TOP)/binner_$(corner).lib)

$(TOP)/stamps/abstract: FORCE $(COMMON_TCL) flow/common/abstract.tcl flow/sdc/binner.sdc
	$(stamp)

$(TOP)/binner_%.lib: $(TOP)/final.odb $(TOP)/stamps/abstract
	$(call run,$(TOP)/logs/view_$*.log,$(TOP_ENV) VIEW=lib CORNER=$* STAGE=final VIEW_DIR=$(TOP) $(OPENROAD) flow/common/abstract.tcl)

$(TOP)/binner.lef: $(TOP)/final.odb $(TOP)/stamps/abstract
	$(call run,$(TOP)/logs/view_lef.log,$(TOP_ENV) VIEW=lef CORNER=slow STAGE=final VIEW_DIR=$(TOP) $(OPENROAD) flow/common/abstract.tcl)

.PHONY: top-views
top-views: $(TOP_VIEWS)

# ============================================================================
# Late ECO: one discard mode per rectangle
# ============================================================================

# The frozen RTL, bench and model stay as they are. The ECO's sources are a
# copy with the patches of eco/ applied, rebuilt when the content of the
# frozen files or the patches changes.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_FROZEN  := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh tb/sram/*.sv model/*.sv))

$(ECO)/stamps/sources: FORCE $(ECO_PATCHES) $(ECO_FROZEN)
	$(stamp)

$(ECO_SRC)/patched: $(ECO)/stamps/sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# ECO slice netlist and its change list
# ----------------------------------------------------------------------------

# The patched slice, synthesized by the frozen flow's own script; sign-off's
# equivalence check reads it as files.synth of signoff/bin_slice_eco.toml.
ECO_SLICE     := $(ECO)/bin_slice
ECO_SLICE_RTL := $(call json_files,designs/bin_slice_eco.json)

# The patched files come with the copy; the stamp reads their content.
$(ECO_SLICE_RTL): $(ECO_SRC)/patched ;

$(ECO_SLICE)/stamps/synth: FORCE designs/bin_slice_eco.json $(ECO_SLICE_RTL) flow/common/synth.tcl \
                           flow/common/platform.tcl flow/bin_slice/setup.tcl
	$(stamp)

$(ECO_SLICE)/1_synth.v: $(ECO_SLICE)/stamps/synth
	@mkdir -p $(ECO_SLICE)/logs $(ECO_SLICE)/reports
	$(call run,$(ECO_SLICE)/logs/1_synth.log,LEVEL=bin_slice BUILD_DIR=$(ECO_SLICE) OUT_DIR=$(ECO_SLICE)/reports \
	  NETLIST=$@ RTL_FILES="$(ECO_SLICE_RTL)" $(YOSYS) -c flow/common/synth.tcl)

# The change list of the routed slice, proved on the patched netlist, and
# its size against 2% of the frozen slice's instances
FROZEN_SLICE ?= $(abspath $(SLICE))/final.v

.PHONY: eco-slice-synth eco-slice-patch eco-count eco-count-layout eco-breakdown eco-self-test
eco-slice-synth: $(ECO_SLICE)/1_synth.v

$(ECO_SLICE)/patch.tcl: $(ECO_SLICE)/1_synth.v $(FROZEN_SLICE) flow/eco/netlist_patch.py
	TMPDIR=/tmp python3 flow/eco/netlist_patch.py --frozen $(FROZEN_SLICE) --new $(ECO_SLICE)/1_synth.v \
	  --out $@

eco-slice-patch: $(ECO_SLICE)/patch.tcl

eco-count:
	python3 tests/eco/count_changes.py $(FROZEN_SLICE) $(ECO_SLICE)/patched.v

# The whole layout ECO: the change list with the layout stage's buffers,
# flavour swaps and rewiring
eco-count-layout:
	python3 tests/eco/count_changes.py $(FROZEN_SLICE) $(ECO_SLICE)/final.v

# The layout's changes beyond the change list by cause, and the placement
# stage's estimate against extraction on the new paths. Its two timing runs
# take two threads each.
ECO_BREAKDOWN ?= $(ECO_SLICE)/reports/eco_breakdown.txt

eco-breakdown:
	python3 flow/eco/breakdown.py --eco $(ECO_SLICE) --frozen $(FROZEN_SLICE) --out $(ECO_BREAKDOWN) \
	  --threads 2

eco-self-test: $(ECO_SLICE)/1_synth.v
	FROZEN=$(FROZEN_SLICE) NEW=$(ECO_SLICE)/1_synth.v bash tests/eco/self_test.sh $(ECO)/self_test

# ----------------------------------------------------------------------------
# Layout ECO of the slice
# ----------------------------------------------------------------------------

# The change list (ECO_PATCH) is applied to the signed-off slice, which is
# never rebuilt here: its files are named by absolute path, so that make
# does not follow the slice's own rules, and the stamps hold their digests.
ECO_PATCH       ?= $(ECO_SLICE)/patch.tcl
ECO_START       := $(abspath $(SLICE))
ECO_START_FILES := $(ECO_START)/final.odb $(ECO_START)/final.spef
ECO_TCL         := $(BUILT_TCL) flow/common/scan.tcl flow/bin_slice/setup.tcl flow/bin_slice/clock.tcl \
                   flow/sdc/bin_slice.sdc
ECO_SLICE_ENV   := LEVEL=bin_slice BUILD_DIR=$(ECO_SLICE) START_DIR=$(ECO_START) CHANGE_LIST=$(abspath $(ECO_PATCH))

$(ECO_SLICE)/stamps/place: FORCE $(ECO_TCL) flow/bin_slice/eco.tcl flow/eco/bin_slice.tcl flow/eco/changes.tcl \
                           flow/eco/place.tcl $(ECO_PATCH) $(ECO_START_FILES)
	$(stamp)

$(ECO_SLICE)/stamps/route: FORCE $(ECO_TCL) flow/eco/route.tcl
	$(stamp)

$(ECO_SLICE)/stamps/swap: FORCE $(ECO_TCL) flow/eco/bin_slice.tcl flow/eco/swap.tcl
	$(stamp)

$(ECO_SLICE)/stamps/final: FORCE $(ECO_TCL) flow/eco/final.tcl flow/common/stream.py
	$(stamp)

$(ECO_SLICE)/stamps/compare: FORCE $(COMMON_TCL) flow/eco/compare.tcl $(ECO_START)/final.odb
	$(stamp)

$(ECO_SLICE)/eco_place.odb: $(ECO_SLICE)/stamps/place
	@mkdir -p $(ECO_SLICE)/logs
	$(call run,$(ECO_SLICE)/logs/eco_place.log,$(ECO_SLICE_ENV) $(OPENROAD) flow/eco/place.tcl)

# A detailed route that stops on a pin without access (DRT-1231) is run
# again from the placed database, not from its own partial wires: started
# from those, the router read more violations each time and stalled at 674.
$(ECO_SLICE)/eco_route.odb: $(ECO_SLICE)/eco_place.odb $(ECO_SLICE)/stamps/route
	@rm -f $(ECO_SLICE)/eco_access.txt
	@for attempt in 1 2 3 4; do \
	  log=$(ECO_SLICE)/logs/eco_route_$$attempt.log; \
	  echo "detailed route, attempt $$attempt: $$log"; \
	  if { time $(ECO_SLICE_ENV) $(OPENROAD) flow/eco/route.tcl ; } > $$log 2>&1; then exit 0; fi; \
	  grep -q 'DRT-1231' $$log || break; \
	done; tail -n 30 $$log; exit 1

$(ECO_SLICE)/eco_swap.odb: $(ECO_SLICE)/eco_route.odb $(ECO_SLICE)/stamps/swap
	$(call run,$(ECO_SLICE)/logs/eco_swap.log,$(ECO_SLICE_ENV) $(OPENROAD) flow/eco/swap.tcl)

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/eco_swap.odb $(ECO_SLICE)/stamps/final
	$(call run,$(ECO_SLICE)/logs/eco_final.log,$(ECO_SLICE_ENV) $(OPENROAD) flow/eco/final.tcl)

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb
	$(call run,$(ECO_SLICE)/logs/eco_stream.log,LEVEL=bin_slice $(STREAM) -rd def_file=$(ECO_SLICE)/final.def -rd out=$@ -r flow/common/stream.py)

$(ECO_SLICE)/reports/eco_compare.txt: $(ECO_SLICE)/final.odb $(ECO_SLICE)/stamps/compare
	$(call run,$(ECO_SLICE)/logs/eco_compare.log,$(ECO_SLICE_ENV) $(OPENROAD) flow/eco/compare.tcl)

# The ECO's cells in red over the frozen slice
eco-picture: $(ECO_SLICE)/final.odb
	DATABASE=$(ECO_SLICE)/final.odb CELLS=$(ECO_SLICE)/eco_cells.txt PICTURE=runs/bin_slice_eco.png \
	  $(OPENROAD) flow/eco/picture.tcl

.PHONY: eco-slice eco-slice-place eco-slice-route eco-slice-swap eco-slice-check eco-picture
eco-slice:       $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.gds $(ECO_SLICE)/reports/eco_compare.txt
eco-slice-place: $(ECO_SLICE)/eco_place.odb
eco-slice-route: $(ECO_SLICE)/eco_route.odb
eco-slice-swap:  $(ECO_SLICE)/eco_swap.odb
eco-slice-check: $(ECO_SLICE)/reports/eco_compare.txt

# ----------------------------------------------------------------------------
# ECO slice views and the top with them
# ----------------------------------------------------------------------------

# The frozen levels are named by absolute path, so that make never rebuilds
# them by their own rules here.
ECO_TOP         := $(ECO)/binner
ECO_SLICE_VIEWS := $(ECO_SLICE)/bin_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_SLICE)/bin_slice_$(corner).lib)
ECO_SLICE_VENV  := LEVEL=bin_slice BUILD_DIR=$(ECO_SLICE) STAGE=final VIEW_DIR=$(ECO_SLICE)
ECO_TOP_START   := $(abspath $(TOP))
ECO_TOP_ENV     := LEVEL=binner BUILD_DIR=$(ECO_TOP) BLOCK_VIEWS=$(ECO_SLICE) START_DIR=$(ECO_TOP_START)

$(ECO_SLICE)/stamps/abstract: FORCE $(COMMON_TCL) flow/common/abstract.tcl flow/sdc/bin_slice.sdc
	$(stamp)

$(ECO_SLICE)/bin_slice_%.lib: $(ECO_SLICE)/final.odb $(ECO_SLICE)/stamps/abstract
	$(call run,$(ECO_SLICE)/logs/view_$*.log,$(ECO_SLICE_VENV) VIEW=lib CORNER=$* $(OPENROAD) flow/common/abstract.tcl)

$(ECO_SLICE)/bin_slice.lef: $(ECO_SLICE)/final.odb $(ECO_SLICE)/stamps/abstract
	$(call run,$(ECO_SLICE)/logs/view_lef.log,$(ECO_SLICE_VENV) VIEW=lef CORNER=slow $(OPENROAD) flow/common/abstract.tcl)

$(ECO_TOP)/stamps/eco: FORCE $(BUILT_TCL) flow/binner/setup.tcl flow/binner/clock.tcl flow/eco/binner.tcl \
                       flow/sdc/binner.sdc $(ECO_TOP_START)/final.odb $(ECO_TOP_START)/final.spef
	$(stamp)

$(ECO_TOP)/final.odb: $(ECO_TOP)/stamps/eco $(ECO_SLICE_VIEWS)
	@mkdir -p $(ECO_TOP)/logs
	$(call run,$(ECO_TOP)/logs/eco.log,$(ECO_TOP_ENV) $(OPENROAD) flow/eco/binner.tcl)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_SLICE)/final.gds
	$(call run,$(ECO_TOP)/logs/eco_stream.log,LEVEL=binner $(STREAM) -rd def_file=$(ECO_TOP)/final.def -rd out=$@ -r flow/common/stream.py)

.PHONY: eco-slice-views eco-top
eco-slice-views: $(ECO_SLICE_VIEWS)
eco-top:         $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds

# ----------------------------------------------------------------------------
# ECO top views
# ----------------------------------------------------------------------------

# The ECO top's abstract and timing views, written as the frozen top's are,
# one corner a session. Its timing model reads the ECO slice's views, so
# that the newly read state pins carry their arcs up to the top.
ECO_TOP_VIEWS := $(ECO_TOP)/binner.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/binner_$(corner).lib)
ECO_TOP_VENV  := LEVEL=binner BUILD_DIR=$(ECO_TOP) BLOCK_VIEWS=$(ECO_SLICE) STAGE=final VIEW_DIR=$(ECO_TOP)

$(ECO_TOP)/stamps/abstract: FORCE $(COMMON_TCL) flow/common/abstract.tcl flow/sdc/binner.sdc
	$(stamp)

$(ECO_TOP)/binner_%.lib: $(ECO_TOP)/final.odb $(ECO_SLICE_VIEWS) $(ECO_TOP)/stamps/abstract
	$(call run,$(ECO_TOP)/logs/view_$*.log,$(ECO_TOP_VENV) VIEW=lib CORNER=$* $(OPENROAD) flow/common/abstract.tcl)

$(ECO_TOP)/binner.lef: $(ECO_TOP)/final.odb $(ECO_TOP)/stamps/abstract
	$(call run,$(ECO_TOP)/logs/view_lef.log,$(ECO_TOP_VENV) VIEW=lef CORNER=slow $(OPENROAD) flow/common/abstract.tcl)

.PHONY: eco-top-views
eco-top-views: $(ECO_TOP_VIEWS)

# ----------------------------------------------------------------------------
# Own checks on the ECO design
# ----------------------------------------------------------------------------

# The frozen design's checks, run on the ECO slice and the ECO top, each
# into a folder of its own. They build nothing, and a missing input fails
# them.
ECO_SLICE_NETLIST ?= $(ECO_SLICE)/final.v
ECO_TOP_NETLIST   ?= $(ECO_TOP)/final.v

.PHONY: eco-scan-sim eco-reset-sim eco-flat-timing eco-targets

eco-scan-sim:
	python3 tests/scan/scan_sim.py --slice-netlist $(ECO_SLICE_NETLIST) --top-netlist $(ECO_TOP_NETLIST) \
	  --work $(ECO)/scan_sim

eco-reset-sim:
	python3 tests/reset/reset_sim.py --top-netlist $(ECO_TOP_NETLIST) --slice-netlist $(ECO_SLICE_NETLIST) \
	  --work $(ECO)/reset_sim

eco-flat-timing:
	bash tests/flat/flat_timing.sh --top-netlist $(ECO_TOP_NETLIST) --slice-netlist $(ECO_SLICE_NETLIST) \
	  --top-spef $(ECO_TOP)/final.spef --slice-spef $(ECO_SLICE)/final.spef --out $(ECO)/flat

ECO_TARGETS_INPUTS := --slice-odb $(ECO_SLICE)/final.odb --top-odb $(ECO_TOP)/final.odb \
                      --slice-spef $(ECO_SLICE)/final.spef --top-spef $(ECO_TOP)/final.spef \
                      --slice-netlist $(ECO_SLICE_NETLIST) --top-netlist $(ECO_TOP_NETLIST) \
                      --views $(ECO_SLICE)

eco-targets:
	python3 tests/targets/targets.py $(ECO_TARGETS_INPUTS) --out $(ECO)/targets

# The same checks on damaged copies of the ECO design's inputs, which each
# must fail. The targets' self-test judges the figures of the last
# 'make eco-targets' again.
.PHONY: eco-scan-sim-broken eco-reset-sim-broken eco-flat-timing-self-test eco-targets-self-test

eco-scan-sim-broken:
	tests/scan/broken_inputs.sh $(ECO_SLICE_NETLIST) $(ECO)/scan_sim_broken

eco-reset-sim-broken:
	tests/reset/broken_input.sh $(ECO_TOP_NETLIST) $(ECO_SLICE_NETLIST) $(ECO)/reset_sim_broken

eco-flat-timing-self-test:
	bash tests/flat/self_test.sh --top-netlist $(ECO_TOP_NETLIST) --slice-netlist $(ECO_SLICE_NETLIST) \
	  --top-spef $(ECO_TOP)/final.spef --slice-spef $(ECO_SLICE)/final.spef --out $(ECO)/flat_self_test

eco-targets-self-test:
	bash tests/targets/self_test.sh $(ECO_TARGETS_INPUTS) --out $(ECO)/targets

# ============================================================================
# Registers timed in shift
# ============================================================================

# A report for the run records, not a check: the flip-flops of each finished
# design whose D or SI pin has a hold check in shift, and the rest by name.
# BIN_SLICE_SDC or BINNER_SDC in the environment names a trial SDC, and
# SHIFT_TAG is added to the report's name. It builds nothing.
SHIFT_REPORT := shift_registers$(SHIFT_TAG).txt
shift_registers = LEVEL=$(1) BUILD_DIR=$(2) BLOCK_VIEWS=$(3) STAGE=final REPORT_MODE=shift \
  REPORT=$(2)/reports/$(SHIFT_REPORT) $(OPENROAD) flow/common/shift_registers.tcl

.PHONY: shift-registers
shift-registers:
	$(call shift_registers,bin_slice,$(SLICE),)
	$(call shift_registers,binner,$(TOP),$(SLICE))
	$(call shift_registers,bin_slice,$(ECO_SLICE),)
	$(call shift_registers,binner,$(ECO_TOP),$(ECO_SLICE))

# ============================================================================
# Hand-off
# ============================================================================

# The frozen design and the ECO design side by side, each level with its
# GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF and SDC, and its routed
# and final databases. The hand-off is laid anew each time, so that the
# manifest lists what was delivered and nothing older.
HANDOFF := $(BUILD)/handoff

HANDOFF_FROZEN := $(SLICE)/final.gds $(SLICE_VIEWS) $(SLICE)/5_route.odb \
                  $(TOP)/final.gds $(TOP_VIEWS) $(TOP)/5_route.odb
HANDOFF_ECO    := $(ECO_SLICE)/final.gds $(ECO_SLICE_VIEWS) $(ECO_SLICE)/eco_route.odb \
                  $(ECO_TOP)/final.gds $(ECO_TOP_VIEWS)

# One level's files, by design, level, build folder and databases
define handoff_level
	mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(3)/final.gds  $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(3)/final.v    $(HANDOFF)/$(1)/$(2)/$(2).v
	cp $(3)/final.spef $(HANDOFF)/$(1)/$(2)/$(2).spef
	cp $(3)/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(3)/$(2)_$(corner).lib) $(HANDOFF)/$(1)/$(2)/
	cp flow/sdc/$(2).sdc $(HANDOFF)/$(1)/$(2)/$(2).sdc
	cp $(addprefix $(3)/,$(4)) $(HANDOFF)/$(1)/$(2)/
endef

.PHONY: handoff handoff-check
handoff: $(HANDOFF_FROZEN) $(HANDOFF_ECO)
	rm -rf $(HANDOFF)
	$(call handoff_level,frozen,bin_slice,$(SLICE),final.odb 5_route.odb)
	$(call handoff_level,frozen,binner,$(TOP),final.odb 5_route.odb)
	$(call handoff_level,eco,bin_slice,$(ECO_SLICE),final.odb eco_route.odb)
	$(call handoff_level,eco,binner,$(ECO_TOP),final.odb)
	cd $(HANDOFF) && find . -type f ! -path ./MANIFEST.sha256 -printf '%P\n' | LC_ALL=C sort | xargs -r -d '\n' sha256sum > MANIFEST.sha256
	ls -l $(HANDOFF)/*/*
	bash tests/handoff/check_handoff.sh $(HANDOFF)

handoff-check:
	bash tests/handoff/check_handoff.sh $(HANDOFF)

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

# The picture is committed with this generator: runs/binner_routed.png.
picture: $(TOP)/final.odb
	DATABASE=$(TOP)/final.odb PICTURE=runs/binner_routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/picture.tcl

# Cells of each unit of both levels, from hierarchical synthesis
.PHONY: unit-sizes
unit-sizes:
	$(call run,$(BUILD)/units/bin_slice.log,LEVEL=bin_slice OUT_DIR=$(BUILD)/units/bin_slice \
	  RTL_FILES="$(SLICE_RTL)" $(YOSYS) -c flow/common/unit_sizes.tcl)
	$(call run,$(BUILD)/units/binner.log,LEVEL=binner OUT_DIR=$(BUILD)/units/binner \
	  RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/common/unit_sizes.tcl)
	cat $(BUILD)/units/bin_slice/unit_cells.txt $(BUILD)/units/binner/unit_cells.txt

# Global route of the placed top, for congestion; run 008 of the run table
.PHONY: top-route-estimate
top-route-estimate: $(TOP)/3_place.odb
	$(call run,$(TOP)/logs/route_estimate.log,$(TOP_ENV) $(OPENROAD) flow/common/route_estimate.tcl)

# Bump feed points of the top, committed as signoff/binner.power.toml
.PHONY: bumps
bumps: $(TOP)/2_floorplan.odb
	$(TOP_ENV) OUTPUT=signoff/binner.power.toml $(OPENROAD) flow/common/bumps.tcl

# ============================================================================
# Sign-off
# ============================================================================

# Both levels to GDS with their views, then the sign-off command on each and
# the project's own checks (tests/signoff.sh builds the levels itself, so
# that the slice's sign-off runs beside the top's build). It takes hours and
# runs outside CI.
.PHONY: signoff
signoff:
	bash tests/signoff.sh

# ============================================================================
# Scan shift and four-state reset simulations
# ============================================================================

SLICE_NETLIST ?= $(SLICE)/final.v
TOP_NETLIST   ?= $(TOP)/final.v

.PHONY: scan-sim scan-sim-broken reset-sim reset-sim-broken

scan-sim:
	python3 tests/scan/scan_sim.py --slice-netlist $(SLICE_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --work $(BUILD)/scan_sim

scan-sim-broken:
	tests/scan/broken_inputs.sh $(SLICE_NETLIST) $(BUILD)/scan_sim_broken

reset-sim:
	python3 tests/reset/reset_sim.py --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  --work $(BUILD)/reset_sim

reset-sim-broken:
	tests/reset/broken_input.sh $(TOP_NETLIST) $(SLICE_NETLIST) $(BUILD)/reset_sim_broken

# ============================================================================
# Flat timing and the project's own targets
# ============================================================================

.PHONY: flat-timing flat-timing-self-test targets targets-self-test

flat-timing:
	bash tests/flat/flat_timing.sh --out $(BUILD)/flat

flat-timing-self-test:
	bash tests/flat/self_test.sh --out $(BUILD)/flat_self_test

targets:
	python3 tests/targets/targets.py --out $(BUILD)/targets

# Judges the figures of the last 'make targets' again under limits they must fail
targets-self-test:
	bash tests/targets/self_test.sh --out $(BUILD)/targets
