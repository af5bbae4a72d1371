# =============================================================================
# handoff.mk : Hand-off views of both levels for chip integration
# =============================================================================

.PHONY: handoff handoff-tables

HANDOFF        ?= $(BUILD)/handoff
HANDOFF_WORK   ?= $(HANDOFF)_work
HANDOFF_SLICE  ?= $(SLICE)
HANDOFF_TOP    ?= $(TOP)
HANDOFF_MODES  := func shift capture mbist
SLICE_OUT      := $(HANDOFF)/srch_slice
TOP_OUT        := $(HANDOFF)/srch_top

SLICE_SETTINGS := flow/srch_slice.mk flow/srch_slice_layout.mk $(COMMON)
TOP_SETTINGS   := flow/srch_top.mk flow/srch_top_layout.mk $(COMMON)
SLICE_LEVEL    := LEVEL=srch_slice BUILD_DIR=$(HANDOFF_SLICE) SETTINGS="flow/srch_slice.mk flow/srch_slice_layout.mk"
TOP_LEVEL      := LEVEL=srch_top BUILD_DIR=$(HANDOFF_TOP) SETTINGS="flow/srch_top.mk flow/srch_top_layout.mk"

# Views are made from the final databases as they stand, and never rebuild
# them: the hand-off carries what sign-off saw. make signoff, or slice-gds,
# slice-views and top-gds, bring the databases up to date first. Each view
# has a stamp over the content of its inputs.
.PRECIOUS: $(HANDOFF_WORK)/%.stamp

# $(call handoff_stamp,STAMP,INPUTS): fails on an input that is missing or empty
define handoff_stamp
	@mkdir -p $(HANDOFF_WORK)
	@for file in $(2); do \
	    test -s $$file || { echo "HANDOFF FAIL: input $$file is missing or empty"; exit 1; }; \
	done
	@$(STAMP) $(1) $(2)
endef

# $(call handoff_session,NAME,ENV,SCRIPT): one openroad session, log under logs/
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs $(@D)
	@echo "[handoff] $(1)"
	@start=$$(date +%s); \
	$(2) $(OPENROAD) flow/scripts/$(3).tcl > $(HANDOFF_WORK)/logs/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(HANDOFF_WORK)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(HANDOFF_WORK)/logs/$(1).log; exit $$status; fi
endef

# =============================================================================
# Slice
# =============================================================================
SLICE_VIEW_LIBS := $(foreach c,$(CORNERS),$(HANDOFF_SLICE)/views/srch_slice_$(c).lib)

# layout as streamed
$(HANDOFF_WORK)/slice_gds.stamp: FORCE
	$(call handoff_stamp,$@,$(HANDOFF_SLICE)/final.gds)

$(SLICE_OUT)/srch_slice.gds: $(HANDOFF_WORK)/slice_gds.stamp
	@mkdir -p $(@D)
	cp $(HANDOFF_SLICE)/final.gds $@

# abstract and timing views as the top reads them
$(HANDOFF_WORK)/slice_views.stamp: FORCE
	$(call handoff_stamp,$@,$(HANDOFF_SLICE)/views/srch_slice.lef $(SLICE_VIEW_LIBS))

$(SLICE_OUT)/srch_slice.lef $(foreach c,$(CORNERS),$(SLICE_OUT)/srch_slice_$(c).lib) &: $(HANDOFF_WORK)/slice_views.stamp
	@mkdir -p $(SLICE_OUT)
	cp $(HANDOFF_SLICE)/views/srch_slice.lef $(SLICE_VIEW_LIBS) $(SLICE_OUT)/

# netlists
$(HANDOFF_WORK)/slice_layout.stamp: FORCE
	$(call handoff_stamp,$@,$(HANDOFF_SLICE)/final.odb flow/scripts/handoff_layout.tcl)

$(SLICE_OUT)/srch_slice.v $(SLICE_OUT)/srch_slice_power.v &: $(HANDOFF_WORK)/slice_layout.stamp
	$(call handoff_session,slice_layout,HANDOFF_DATABASE=$(HANDOFF_SLICE)/final.odb HANDOFF_PREFIX=$(SLICE_OUT)/srch_slice,handoff_layout)

# parasitics of the finish stage, one file a corner
$(HANDOFF_WORK)/slice_spef.stamp: FORCE
	$(call handoff_stamp,$@,$(HANDOFF_SLICE)/reports/final.spef flow/scripts/handoff_spef.py $(COMMON))

$(foreach c,$(CORNERS),$(SLICE_OUT)/srch_slice_$(c).spef) &: $(HANDOFF_WORK)/slice_spef.stamp
	@mkdir -p $(SLICE_OUT) $(HANDOFF_WORK)/logs
	@echo "[handoff] slice_spef"
	@$(PYTHON) flow/scripts/handoff_spef.py $(HANDOFF_SLICE)/reports/final.spef $(SLICE_OUT)/srch_slice $(CORNERS) \
	    > $(HANDOFF_WORK)/logs/slice_spef.log 2>&1 || { cat $(HANDOFF_WORK)/logs/slice_spef.log; exit 1; }

# constraints of every mode
$(HANDOFF_WORK)/slice_sdc.stamp: FORCE
	$(call handoff_stamp,$@,$(HANDOFF_SLICE)/final.odb $(SLICE_SDCS) $(SLICE_SETTINGS) flow/scripts/handoff_sdc.tcl)

$(SLICE_OUT)/srch_slice_%.sdc: $(HANDOFF_WORK)/slice_sdc.stamp $(SLICE_OUT)/srch_slice_slow.spef
	$(call handoff_session,slice_sdc_$*,$(SLICE_LEVEL) SDC_FILE=flow/sdc/srch_slice_$*.sdc \
	    HANDOFF_DATABASE=$(HANDOFF_SLICE)/final.odb HANDOFF_SPEF=$(SLICE_OUT)/srch_slice_slow.spef HANDOFF_SDC=$@,handoff_sdc)

# =============================================================================
# Top
# =============================================================================
$(HANDOFF_WORK)/top_gds.stamp: FORCE
	$(call handoff_stamp,$@,$(HANDOFF_TOP)/final.gds)

$(TOP_OUT)/srch_top.gds: $(HANDOFF_WORK)/top_gds.stamp
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/final.gds $@

# netlists and abstract
$(HANDOFF_WORK)/top_layout.stamp: FORCE
	$(call handoff_stamp,$@,$(HANDOFF_TOP)/final.odb flow/scripts/handoff_layout.tcl)

$(TOP_OUT)/srch_top.v $(TOP_OUT)/srch_top_power.v $(TOP_OUT)/srch_top.lef &: $(HANDOFF_WORK)/top_layout.stamp
	$(call handoff_session,top_layout,HANDOFF_DATABASE=$(HANDOFF_TOP)/final.odb HANDOFF_PREFIX=$(TOP_OUT)/srch_top HANDOFF_LEF=1,handoff_layout)

$(HANDOFF_WORK)/top_spef.stamp: FORCE
	$(call handoff_stamp,$@,$(HANDOFF_TOP)/reports/final.spef flow/scripts/handoff_spef.py $(COMMON))

$(foreach c,$(CORNERS),$(TOP_OUT)/srch_top_$(c).spef) &: $(HANDOFF_WORK)/top_spef.stamp
	@mkdir -p $(TOP_OUT) $(HANDOFF_WORK)/logs
	@echo "[handoff] top_spef"
	@$(PYTHON) flow/scripts/handoff_spef.py $(HANDOFF_TOP)/reports/final.spef $(TOP_OUT)/srch_top $(CORNERS) \
	    > $(HANDOFF_WORK)/logs/top_spef.log 2>&1 || { cat $(HANDOFF_WORK)/logs/top_spef.log; exit 1; }

# timing views, one corner a session, on the functional constraints
$(HANDOFF_WORK)/top_lib.stamp: FORCE
	$(call handoff_stamp,$@,$(HANDOFF_TOP)/final.odb $(TOP_SDCS) $(TOP_SETTINGS) flow/scripts/handoff_timing_view.tcl)

$(TOP_OUT)/srch_top_%.lib: $(HANDOFF_WORK)/top_lib.stamp $(TOP_OUT)/srch_top_%.spef $(SLICE_OUT)/srch_slice_%.lib
	$(call handoff_session,top_lib_$*,$(TOP_LEVEL) SDC_FILE=$(TOP_SDC) VIEW_CORNER=$* \
	    HANDOFF_DATABASE=$(HANDOFF_TOP)/final.odb HANDOFF_SPEF=$(TOP_OUT)/srch_top_$*.spef \
	    HANDOFF_SLICE_LIB=$(SLICE_OUT)/srch_slice_$*.lib HANDOFF_LIB=$@,handoff_timing_view)

$(HANDOFF_WORK)/top_sdc.stamp: FORCE
	$(call handoff_stamp,$@,$(HANDOFF_TOP)/final.odb $(TOP_SDCS) $(TOP_SETTINGS) flow/scripts/handoff_sdc.tcl)

$(TOP_OUT)/srch_top_%.sdc: $(HANDOFF_WORK)/top_sdc.stamp $(TOP_OUT)/srch_top_slow.spef $(SLICE_OUT)/srch_slice_slow.lib
	$(call handoff_session,top_sdc_$*,$(TOP_LEVEL) SDC_FILE=flow/sdc/srch_top_$*.sdc \
	    HANDOFF_DATABASE=$(HANDOFF_TOP)/final.odb HANDOFF_SPEF=$(TOP_OUT)/srch_top_slow.spef \
	    HANDOFF_SLICE_LIB=$(SLICE_OUT)/srch_slice_slow.lib HANDOFF_SDC=$@,handoff_sdc)

# =============================================================================
# Manifest
# =============================================================================
# Each view with the stage and script that made it
HANDOFF_VIEWS := \
    srch_slice/srch_slice.gds=slice-gds:stream_gds.py \
    srch_slice/srch_slice.lef=slice-views:slice_final_view.tcl \
    $(foreach c,$(CORNERS),srch_slice/srch_slice_$(c).lib=slice-views:slice_final_view.tcl) \
    srch_slice/srch_slice.v=handoff:handoff_layout.tcl \
    srch_slice/srch_slice_power.v=handoff:handoff_layout.tcl \
    $(foreach c,$(CORNERS),srch_slice/srch_slice_$(c).spef=slice-final:finish.tcl,handoff_spef.py) \
    $(foreach m,$(HANDOFF_MODES),srch_slice/srch_slice_$(m).sdc=handoff:handoff_sdc.tcl) \
    srch_top/srch_top.gds=top-gds:stream_gds.py \
    srch_top/srch_top.lef=handoff:handoff_layout.tcl \
    $(foreach c,$(CORNERS),srch_top/srch_top_$(c).lib=handoff:handoff_timing_view.tcl) \
    srch_top/srch_top.v=handoff:handoff_layout.tcl \
    srch_top/srch_top_power.v=handoff:handoff_layout.tcl \
    $(foreach c,$(CORNERS),srch_top/srch_top_$(c).spef=top-final:finish.tcl,handoff_spef.py) \
    $(foreach m,$(HANDOFF_MODES),srch_top/srch_top_$(m).sdc=handoff:handoff_sdc.tcl)

handoff: $(addprefix $(HANDOFF)/,$(foreach view,$(HANDOFF_VIEWS),$(firstword $(subst =, ,$(view)))))
	@$(PYTHON) flow/scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_VIEWS)

# =============================================================================
# Integration tables
# =============================================================================
# Pins from the final top, insertion delay on sign-off's export of it with
# sign-off's parasitics, port slack from sign-off's timing runs and budgets
# from the hand-off SDC. doc/integration.rst carries the result.
HANDOFF_SIGNOFF := $(BUILD)/signoff/srch_top
LATENCY_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

handoff-tables: handoff
	$(call handoff_session,pins,HANDOFF_DATABASE=$(HANDOFF_TOP)/final.odb,handoff_pins)
	@for mode in func shift; do for pair in $(LATENCY_CORNERS); do \
	    corner=$${pair%%:*}; \
	    echo "[handoff] latency_$${mode}_$$corner"; \
	    $(TOP_LEVEL) SDC_FILE=flow/sdc/srch_top_$$mode.sdc LATENCY_CORNER=$$corner \
	        LATENCY_DATABASE=$(HANDOFF_SIGNOFF)/layout/final.odb \
	        LATENCY_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$${pair#*:}.spef \
	        LATENCY_SLICE_LIB=$(SLICE_OUT)/srch_slice_$$corner.lib \
	        $(OPENROAD) flow/scripts/handoff_latency.tcl > $(HANDOFF_WORK)/logs/latency_$${mode}_$$corner.log 2>&1 \
	        || { tail -30 $(HANDOFF_WORK)/logs/latency_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@$(PYTHON) flow/scripts/handoff_tables.py $(HANDOFF_WORK)/logs $(HANDOFF_SIGNOFF) $(TOP_OUT) \
	    $(HANDOFF_WORK)/integration_tables.rst
