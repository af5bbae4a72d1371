# =============================================================================
# backend.mk : Slice clock tree, routing, ECO, finish and sign-off
# =============================================================================

PYTHON_EXE       ?= python3
BACKEND_SETTINGS := flow/srch_slice.mk flow/srch_slice_layout.mk $(COMMON)
TABLE_MACRO      := $(shell sed -n 's/^export TABLE_MACRO *= *//p' flow/srch_slice.mk)

PLATFORM_DIR     := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLICE_LEFS       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(KIT_REF)/sg13g2_sram/lef/$(TABLE_MACRO).lef
SLICE_GDS        := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                    $(KIT_REF)/sg13g2_sram/gds/$(TABLE_MACRO).gds

.PHONY: slice-cts slice-groute-final slice-droute slice-eco slice-final slice-gds slice-signoff slice-views

slice-cts:          $(SLICE)/cts.odb
slice-groute-final: $(SLICE)/groute_final.odb
slice-droute:       $(SLICE)/routed.odb
slice-eco:          $(SLICE)/eco.odb
slice-final:        $(SLICE)/final.odb
slice-gds:          $(SLICE)/final.gds

# =============================================================================
# Clock tree
# =============================================================================
$(SLICE)/cts.stamp: $(SLICE)/placed.odb $(SLICE_SDCS) $(BACKEND_SETTINGS) flow/scripts/slice_cts.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	$(call run_stage,srch_slice,slice_cts,$(SLICE_SDC))

# =============================================================================
# Routing
# =============================================================================
$(SLICE)/groute_final.stamp: $(SLICE)/cts.odb $(SLICE_SDCS) $(BACKEND_SETTINGS) flow/scripts/slice_droute.tcl flow/scripts/diodes.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# global route has a log of its own, beside the detailed route's
$(SLICE)/groute_final.odb: $(SLICE)/groute_final.stamp
	@mkdir -p $(SLICE)/logs
	@echo "[srch_slice] slice_droute global"
	@start=$$(date +%s); \
	ROUTE_STAGE=global LEVEL=srch_slice BUILD_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) SETTINGS="flow/srch_slice.mk flow/srch_slice_layout.mk" \
	    $(OPENROAD) flow/scripts/slice_droute.tcl > $(SLICE)/logs/slice_groute_final.log 2>&1; \
	status=$$?; \
	echo "slice_groute_final $$(( $$(date +%s) - start ))" >> $(SLICE)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(SLICE)/logs/slice_groute_final.log; exit $$status; fi

$(SLICE)/routed.stamp: $(SLICE)/groute_final.odb $(BACKEND_SETTINGS) flow/scripts/slice_droute.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE)/routed.odb: $(SLICE)/routed.stamp
	$(call run_stage,srch_slice,slice_droute,$(SLICE_SDC),ROUTE_STAGE=detailed,,$(ROUTE_OPENROAD))

# =============================================================================
# ECO
# =============================================================================
$(SLICE)/eco.stamp: $(SLICE)/routed.odb $(SLICE_SDCS) $(BACKEND_SETTINGS) flow/scripts/eco.tcl flow/scripts/eco_procs.tcl \
                   flow/scripts/views.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE)/eco.odb: $(SLICE)/eco.stamp
	$(call run_stage,srch_slice,eco,$(SLICE_SDC))

# =============================================================================
# Finish
# =============================================================================
$(SLICE)/final.stamp: $(SLICE)/eco.odb $(SLICE_SDCS) $(BACKEND_SETTINGS) flow/scripts/finish.tcl flow/scripts/views.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE)/final.odb: $(SLICE)/final.stamp
	$(call run_stage,srch_slice,finish,$(SLICE_SDC))

$(SLICE)/final.def $(SLICE)/final.v: $(SLICE)/final.odb ;

$(SLICE)/gds.stamp: $(SLICE)/final.def flow/scripts/stream_gds.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE)/final.gds: $(SLICE)/gds.stamp
	@echo "[srch_slice] stream_gds"
	@$(PYTHON_EXE) flow/scripts/stream_gds.py --def $(SLICE)/final.def --top srch_slice \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(SLICE_LEFS) --gds $(SLICE_GDS) --out $@ > $(SLICE)/logs/stream_gds.log 2>&1 \
	    || { tail -30 $(SLICE)/logs/stream_gds.log; exit 1; }

# =============================================================================
# Views of the routed slice for the top, one corner a session
# =============================================================================
SLICE_VIEWS := $(SLICE)/views
slice-views: $(SLICE_VIEWS)/srch_slice.lef $(foreach c,$(CORNERS),$(SLICE_VIEWS)/srch_slice_$(c).lib)

$(SLICE)/views.stamp: $(SLICE)/final.odb $(SLICE_SDCS) $(BACKEND_SETTINGS) flow/scripts/slice_final_view.tcl \
                      flow/scripts/slice_obstructions.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE_VIEWS)/srch_slice.lef: $(SLICE)/views.stamp
	$(call run_stage,srch_slice,slice_final_view,$(SLICE_SDC),VIEW_CORNER=lef)
	@mv $(SLICE)/logs/slice_final_view.log $(SLICE)/logs/slice_final_view_lef.log

$(SLICE_VIEWS)/srch_slice_%.lib: $(SLICE)/views.stamp
	@mkdir -p $(SLICE)/logs
	@echo "[srch_slice] routed timing view $*"
	@LEVEL=srch_slice BUILD_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) SETTINGS="flow/srch_slice.mk flow/srch_slice_layout.mk" VIEW_CORNER=$* \
	    $(OPENROAD) flow/scripts/slice_final_view.tcl > $(SLICE)/logs/slice_final_view_$*.log 2>&1 \
	    || { tail -30 $(SLICE)/logs/slice_final_view_$*.log; exit 1; }

# =============================================================================
# Sign-off
# =============================================================================
slice-signoff: $(SLICE)/final.gds $(SLICE)/final.odb $(SLICE)/synth.v
	$(SIGNOFF) run signoff/srch_slice.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/srch_slice

# =============================================================================
# Top clock tree, routing, ECO and finish
# =============================================================================
# From the clock tree on, the top reads the routed slice's views.
.PHONY: top-cts top-groute-final top-droute top-eco top-eco-last top-eco-close top-final top-gds top-signoff
TOP_BACKEND_SETTINGS := flow/srch_top.mk flow/srch_top_layout.mk $(COMMON) flow/scripts/views.tcl
TOP_VIEW_FILES       := $(SLICE_VIEWS)/srch_slice.lef $(foreach c,$(CORNERS),$(SLICE_VIEWS)/srch_slice_$(c).lib)
TOP_ENV              := SLICE_VIEWS=$(SLICE_VIEWS)

top-cts:          $(TOP)/cts.odb
top-groute-final: $(TOP)/groute_final.odb
top-droute:       $(TOP)/routed.odb
top-eco:          $(TOP)/eco.odb
top-eco-last:     $(TOP)/eco_last.odb
top-eco-close:    $(TOP)/eco_close.odb
top-final:        $(TOP)/final.odb
top-gds:          $(TOP)/final.gds

$(TOP)/cts.stamp: $(TOP)/placed.odb $(TOP_VIEW_FILES) $(TOP_SDCS) $(TOP_BACKEND_SETTINGS) flow/scripts/top_cts.tcl \
                  flow/scripts/clock_balance.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run_stage,srch_top,top_cts,$(TOP_SDC),$(TOP_ENV))

$(TOP)/groute_final.stamp: $(TOP)/cts.odb $(TOP_SDCS) $(TOP_BACKEND_SETTINGS) flow/scripts/top_route.tcl \
                           flow/scripts/rebuffer_chains.tcl flow/scripts/clock_eco.tcl flow/scripts/clock_balance.tcl \
                           flow/scripts/diodes.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/groute_final.odb: $(TOP)/groute_final.stamp
	$(call run_stage,srch_top,top_route,$(TOP_SDC),$(TOP_ENV) ROUTE_STAGE=global QT_QPA_PLATFORM=offscreen)
	@mv $(TOP)/logs/top_route.log $(TOP)/logs/top_groute.log

$(TOP)/routed.stamp: $(TOP)/groute_final.odb $(TOP_BACKEND_SETTINGS) flow/scripts/top_route.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/routed.odb: $(TOP)/routed.stamp
	$(call run_stage,srch_top,top_route,$(TOP_SDC),$(TOP_ENV) ROUTE_STAGE=detailed ROUTE_THREADS=$(TOP_ROUTE_CORES),,$(TOP_ROUTE_OPENROAD))
	@mv $(TOP)/logs/top_route.log $(TOP)/logs/top_droute.log

$(TOP)/eco.stamp: $(TOP)/routed.odb $(TOP_SDCS) $(TOP_BACKEND_SETTINGS) flow/scripts/eco.tcl flow/scripts/eco_procs.tcl \
                 flow/scripts/eco_top.tcl flow/scripts/clock_eco.tcl flow/scripts/clock_balance.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call run_stage,srch_top,eco,$(TOP_SDC),$(TOP_ENV) ROUTE_THREADS=$(TOP_ROUTE_CORES),,$(TOP_ROUTE_OPENROAD))

# The last round repairs what the ECO's own rerouting left (eco_last.tcl).
$(TOP)/eco_last.stamp: $(TOP)/eco.odb $(TOP_SDCS) $(TOP_BACKEND_SETTINGS) flow/scripts/eco_last.tcl flow/scripts/eco_procs.tcl \
                      flow/scripts/eco_top.tcl flow/scripts/clock_balance.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/eco_last.odb: $(TOP)/eco_last.stamp
	$(call run_stage,srch_top,eco_last,$(TOP_SDC),$(TOP_ENV) ROUTE_THREADS=$(TOP_ROUTE_CORES),,$(TOP_ROUTE_OPENROAD))

# The closing ECO moves a far buffer beside a slow driver and puts buffers in
# free sites for weak drivers of long wires and loaded SRAM outputs
# (eco_close.tcl).
$(TOP)/eco_close.stamp: $(TOP)/eco_last.odb $(TOP_SDCS) $(TOP_BACKEND_SETTINGS) flow/scripts/eco_close.tcl \
                       flow/scripts/eco_procs.tcl flow/scripts/eco_top.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/eco_close.odb: $(TOP)/eco_close.stamp
	$(call run_stage,srch_top,eco_close,$(TOP_SDC),$(TOP_ENV) ROUTE_THREADS=$(TOP_ROUTE_CORES),,$(TOP_ROUTE_OPENROAD))

$(TOP)/final.stamp: $(TOP)/eco_close.odb $(TOP_SDCS) $(TOP_BACKEND_SETTINGS) flow/scripts/finish.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(call run_stage,srch_top,finish,$(TOP_SDC),$(TOP_ENV) FINISH_FROM=eco_close)

$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb ;

# the slices' GDS goes in whole; its copies of kit cells match the kit's own
BUFFER_MACROS := $(shell sed -e ':a' -e '/\\$$/N; s/\\\n//; ta' flow/srch_top.mk | sed -n 's/^export BUFFER_MACROS *= *//p')
TOP_LEFS      := $(SLICE_LEFS) $(foreach m,$(BUFFER_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef) $(SLICE_VIEWS)/srch_slice.lef
TOP_GDS       := $(SLICE_GDS) $(foreach m,$(BUFFER_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds) $(SLICE)/final.gds

$(TOP)/gds.stamp: $(TOP)/final.def $(SLICE)/final.gds flow/scripts/stream_gds.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/final.gds: $(TOP)/gds.stamp
	@echo "[srch_top] stream_gds"
	@$(PYTHON_EXE) flow/scripts/stream_gds.py --def $(TOP)/final.def --top srch_top \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(TOP_LEFS) --gds $(TOP_GDS) --out $@ > $(TOP)/logs/stream_gds.log 2>&1 \
	    || { tail -30 $(TOP)/logs/stream_gds.log; exit 1; }

top-signoff: $(TOP)/final.gds $(TOP)/final.odb $(TOP)/synth.v
	$(SIGNOFF) run signoff/srch_top.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/srch_top
