# =============================================================================
# Makefile : Searcher build from RTL to placement
# =============================================================================

FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
NUM_CORES  := 4
BUILD      := build
SHELL      := /bin/bash

OPENROAD   := openroad -no_init -threads $(NUM_CORES) -exit
# detailed routing runs on more threads; each count is fixed so that runs repeat
ROUTE_CORES := 8
ROUTE_OPENROAD := openroad -no_init -threads $(ROUTE_CORES) -exit
TOP_ROUTE_CORES := 12
TOP_ROUTE_OPENROAD := openroad -no_init -threads $(TOP_ROUTE_CORES) -exit
PYTHON     := python3
STAMP      := $(PYTHON) flow/scripts/stamp.py
SIGNOFF    := signoff
# cores for sign-off's checks, which run side by side
SIGNOFF_CORES ?= 8

# RTL lists as the sign-off design files give them
rtl_of      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
SLICE_RTL  := $(call rtl_of,srch_slice)
TOP_RTL    := $(call rtl_of,srch_top)
SLICE_SDC  ?= flow/sdc/srch_slice_func.sdc
TOP_SDC    ?= flow/sdc/srch_top_func.sdc
SLICE_SDCS := $(sort $(SLICE_SDC) $(wildcard flow/sdc/srch_slice_*.sdc))
TOP_SDCS   := $(sort $(TOP_SDC) $(wildcard flow/sdc/srch_top_*.sdc))

SLICE      := $(BUILD)/srch_slice
TOP        := $(BUILD)/srch_top
CORNERS    := slow typ fast

export FLOW_HOME PDK_ROOT NUM_CORES

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: layout-pictures all slice top ci clean FORCE test-phases lanes \
        slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-route slice-abstract \
        top-synth top-floorplan top-scan top-pdn top-place \
        signoff-bench early check-floorplan check-top-floorplan pictures

all: slice top

# build/ is normally a link made by hand; a plain folder serves a fresh clone
$(BUILD)/.exists:
	@if [ -L $(BUILD) ]; then mkdir -p "$$(readlink -f $(BUILD))"; else mkdir -p $(BUILD); fi
	@touch $@

# =============================================================================
# Stage runner
# =============================================================================
# $(call run_stage,LEVEL,SCRIPT,SDC[,ENV,OPTION,OPENROAD]): one openroad session, log under logs/
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(3) SETTINGS="flow/$(1).mk flow/$(1)_layout.mk" $(4) \
	    $(or $(6),$(OPENROAD)) $(5) flow/scripts/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1; \
	status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(BUILD)/$(1)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(BUILD)/$(1)/logs/$(2).log; exit $$status; fi
endef

COMMON := flow/scripts/common.tcl

# =============================================================================
# Slice
# =============================================================================
slice: slice-route slice-abstract
slice-synth:     $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-scan:      $(SLICE)/scan.odb
slice-pdn:       $(SLICE)/pdn.odb
slice-place:     $(SLICE)/placed.odb
slice-route:     $(SLICE)/groute.odb
slice-abstract:  $(SLICE)/srch_slice.lef $(foreach c,$(CORNERS),$(SLICE)/srch_slice_$(c).lib)

# synthesis
$(SLICE)/synth.stamp: $(SLICE_RTL) designs/srch_slice.json flow/srch_slice.mk FORCE | $(BUILD)/.exists
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	@rm -rf $(SLICE)/orfs
	@mkdir -p $(SLICE)/logs
	@echo "[srch_slice] synthesis"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/srch_slice.mk \
	    WORK_HOME=$(SLICE)/orfs VERILOG_FILES="$(SLICE_RTL)" SDC_FILE=$(SLICE_SDC) \
	    $(SLICE)/orfs/results/ihp-sg13g2/srch_slice/base/1_2_yosys.v \
	    > $(SLICE)/logs/synth.log 2>&1 || { tail -30 $(SLICE)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start ))" >> $(SLICE)/logs/runtime.txt
	cp $(SLICE)/orfs/results/ihp-sg13g2/srch_slice/base/1_2_yosys.v $@

# floorplan
$(SLICE)/floorplan.stamp: $(SLICE)/synth.v $(SLICE_SDCS) flow/srch_slice.mk flow/srch_slice_layout.mk \
                          flow/scripts/slice_floorplan.tcl $(COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(call run_stage,srch_slice,slice_floorplan,$(SLICE_SDC))

# scan replacement
$(SLICE)/scan.stamp: $(SLICE)/floorplan.odb flow/srch_slice.mk flow/srch_slice_layout.mk flow/scripts/scan_replace.tcl $(COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE)/scan.odb: $(SLICE)/scan.stamp
	$(call run_stage,srch_slice,scan_replace,$(SLICE_SDC))

# power grid
$(SLICE)/pdn.stamp: $(SLICE)/scan.odb flow/srch_slice.mk flow/srch_slice_layout.mk flow/scripts/slice_pdn.tcl $(COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE)/pdn.odb: $(SLICE)/pdn.stamp
	$(call run_stage,srch_slice,slice_pdn,$(SLICE_SDC))

# placement with chain stitching
$(SLICE)/placed.stamp: $(SLICE)/pdn.odb $(SLICE_SDCS) flow/srch_slice.mk flow/srch_slice_layout.mk flow/scripts/place.tcl \
                       flow/scripts/slice_chains.tcl $(COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE)/placed.odb: $(SLICE)/placed.stamp
	$(call run_stage,srch_slice,place,$(SLICE_SDC))

# global route and channel congestion picture
$(SLICE)/groute.stamp: $(SLICE)/placed.odb $(SLICE_SDCS) flow/srch_slice.mk flow/srch_slice_layout.mk flow/scripts/slice_route.tcl \
                       flow/scripts/picture.tcl $(COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# the pictures are drawn by the GUI off screen
$(SLICE)/groute.odb: $(SLICE)/groute.stamp
	$(call run_stage,srch_slice,slice_route,$(SLICE_SDC),QT_QPA_PLATFORM=offscreen)

# placed-slice abstract, one corner a session
$(SLICE)/abstract.stamp: $(SLICE)/placed.odb $(SLICE_SDCS) flow/srch_slice.mk flow/srch_slice_layout.mk flow/scripts/slice_abstract.tcl \
                         flow/scripts/slice_obstructions.tcl \
                         $(COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE)/srch_slice.lef: $(SLICE)/abstract.stamp
	$(call run_stage,srch_slice,slice_abstract,$(SLICE_SDC))

$(SLICE)/srch_slice_%.lib: $(SLICE)/abstract.stamp
	@mkdir -p $(SLICE)/logs
	@echo "[srch_slice] timing view $*"
	@LEVEL=srch_slice BUILD_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) SETTINGS="flow/srch_slice.mk flow/srch_slice_layout.mk" VIEW_CORNER=$* \
	    $(OPENROAD) flow/scripts/slice_timing_view.tcl > $(SLICE)/logs/slice_timing_view_$*.log 2>&1 \
	    || { tail -30 $(SLICE)/logs/slice_timing_view_$*.log; exit 1; }

# =============================================================================
# Top
# =============================================================================
top: top-place
top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan:      $(TOP)/scan.odb
top-pdn:       $(TOP)/pdn.odb
top-place:     $(TOP)/placed.odb

# synthesis with the slice as a black box
$(TOP)/synth.stamp: $(TOP_RTL) designs/srch_top.json flow/srch_top.mk flow/scripts/strip_parameters.py FORCE | $(BUILD)/.exists
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/synth.v: $(TOP)/synth.stamp
	@rm -rf $(TOP)/orfs
	@mkdir -p $(TOP)/logs
	@echo "[srch_top] synthesis"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/srch_top.mk \
	    WORK_HOME=$(TOP)/orfs VERILOG_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) \
	    $(TOP)/orfs/results/ihp-sg13g2/srch_top/base/1_2_yosys.v \
	    > $(TOP)/logs/synth.log 2>&1 || { tail -30 $(TOP)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start ))" >> $(TOP)/logs/runtime.txt
	cp $(TOP)/orfs/results/ihp-sg13g2/srch_top/base/1_2_yosys.v $@
	$(PYTHON) flow/scripts/strip_parameters.py $@ srch_slice

# floorplan on the placed-slice abstract
$(TOP)/floorplan.stamp: $(TOP)/synth.v $(SLICE)/srch_slice.lef $(SLICE)/srch_slice_slow.lib $(TOP_SDCS) \
                        flow/srch_top.mk flow/scripts/top_floorplan.tcl $(COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_stage,srch_top,top_floorplan,$(TOP_SDC))

$(TOP)/scan.stamp: $(TOP)/floorplan.odb flow/srch_top.mk flow/srch_top_layout.mk flow/scripts/scan_replace.tcl $(COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(call run_stage,srch_top,scan_replace,$(TOP_SDC))

$(TOP)/pdn.stamp: $(TOP)/scan.odb flow/srch_top.mk flow/srch_top_layout.mk flow/scripts/top_pdn.tcl $(COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call run_stage,srch_top,top_pdn,$(TOP_SDC))

$(TOP)/placed.stamp: $(TOP)/pdn.odb $(TOP_SDCS) flow/srch_top.mk flow/srch_top_layout.mk flow/scripts/place.tcl \
                     flow/scripts/top_chains.tcl $(COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/placed.odb: $(TOP)/placed.stamp
	$(call run_stage,srch_top,place,$(TOP_SDC))

# =============================================================================
# Pictures
# =============================================================================
IMAGES := runs/img

pictures: $(SLICE)/groute.odb $(TOP)/placed.odb
	$(call run_stage,srch_slice,placed_picture,$(SLICE_SDC),QT_QPA_PLATFORM=offscreen)
	$(call run_stage,srch_top,placed_picture,$(TOP_SDC),QT_QPA_PLATFORM=offscreen)
	@mkdir -p $(IMAGES)
	cp $(SLICE)/reports/srch_slice_placed.png $(SLICE)/reports/slice_congestion.png \
	   $(SLICE)/reports/channel_congestion.png $(TOP)/reports/srch_top_placed.png $(IMAGES)/

# layouts as streamed, drawn by KLayout, and the top's congestion at its route
layout-pictures: $(SLICE)/final.gds $(TOP)/final.gds
	@mkdir -p $(IMAGES)
	$(PYTHON_EXE) flow/scripts/gds_picture.py $(SLICE)/final.gds $(IMAGES)/srch_slice_layout.png 560
	$(PYTHON_EXE) flow/scripts/gds_picture.py $(TOP)/final.gds $(IMAGES)/srch_top_layout.png 560
	cp $(TOP)/reports/top_congestion.png $(IMAGES)/srch_top_congestion.png

# =============================================================================
# Checks
# =============================================================================
# Both levels side by side, each with its own output folder. The top's
# mutants are the longest part, so that run gets 8 cores.
SIGNOFF_EARLY := lock,design,bench,coverage,mutants
CI_TOP_CORES  ?= 8

signoff-bench: | $(BUILD)/.exists
	@$(SIGNOFF) run signoff/srch_slice.toml -j $(NUM_CORES) --only $(SIGNOFF_EARLY) \
	    --out $(BUILD)/signoff/ci_srch_slice > $(BUILD)/signoff_slice.log 2>&1 & slice=$$!; \
	$(SIGNOFF) run signoff/srch_top.toml -j $(CI_TOP_CORES) --only $(SIGNOFF_EARLY) \
	    --out $(BUILD)/signoff/ci_srch_top > $(BUILD)/signoff_top.log 2>&1; top=$$?; \
	wait $$slice; slice=$$?; \
	cat $(BUILD)/signoff_slice.log $(BUILD)/signoff_top.log; \
	test $$slice -eq 0 && test $$top -eq 0

early: $(SLICE)/placed.odb $(TOP)/synth.v
	$(SIGNOFF) run signoff/srch_slice.toml --early $(SLICE)/placed.odb
	$(SIGNOFF) run signoff/srch_top.toml --early $(TOP)/synth.v

check-floorplan: $(SLICE)/placed.odb
	openroad -python -exit flow/check_floorplan.py srch_slice flow/srch_slice_layout.mk $(SLICE)

check-top-floorplan: $(TOP)/placed.odb
	openroad -python -exit flow/check_floorplan.py srch_top flow/srch_top_layout.mk $(TOP)

ci: signoff-bench test-phases slice-place early check-floorplan

# =============================================================================
# Project tests
# =============================================================================
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# shift phase exit at every point of a frame
test-phases: | $(BUILD)/.exists
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module srch_phase_tb -Mdir $(BUILD)/phase tests/phase/srch_phase_tb.sv \
	    rtl/srch_phase_generator.sv rtl/srch_clock_mux.sv \
	    $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v > $(BUILD)/phase.log 2>&1
	$(BUILD)/phase/Vsrch_phase_tb | tee $(BUILD)/phase_run.log | grep -q "^PHASE PASS"

# the bench's lanes run at 12, 13 and 20 lanes
lanes: | $(BUILD)/.exists
	bash tests/lanes.sh

clean:
	rm -rf $(SLICE) $(TOP)

FORCE:

# back end of both levels: clock tree, routing, ECO and finish
-include flow/backend.mk

# sign-off of both levels and the hand-off views
-include flow/signoff.mk

# project checks that sign-off does not make
-include tests/checks.mk

# static IR drop at 1.25 times shift power
-include tests/ir.mk

# flat timing of the whole die
-include tests/flat.mk

# memory BIST on the gate-level netlists
-include tests/mbist.mk

