# =============================================================================
# checks.mk : Project checks that sign-off does not make
# =============================================================================

CHECKS              := $(BUILD)/checks
FAULTS              := $(CHECKS)/faults
SLICE_ESTIMATE      := 17000
TOP_ESTIMATE        := 31000
HOLD_AREA_LIMIT_PCT := 10
SKEW_LIMIT          := 0.8
CROSS_SKEW_LIMIT    := 0.3

# Inputs, replaced by the final netlists and databases as the flow grows
SCAN_SLICE_NETLIST  ?= $(SLICE)/placed.v
SCAN_TOP_NETLIST    ?= $(TOP)/placed.v
TREE_SLICE_DB       ?= $(SLICE)/cts.odb
TREE_TOP_DB         ?= $(TOP)/cts.odb
TREE_SLICE_LIB      ?= $(SLICE)/srch_slice_slow.lib
TREE_SLICE_SPEF     ?=
TREE_TOP_SPEF       ?=

CHECK_OPENROAD      := openroad -no_init -threads 1 -exit
export HOLD_AREA_LIMIT_PCT SKEW_LIMIT CROSS_SKEW_LIMIT

.PHONY: checks check-faults-final check-scan check-scan-top check-xprop check-size check-holdbuf check-holdbuf-top \
        check-skew check-skew-top check-faults check-proofs

checks: check-size check-xprop check-scan check-holdbuf check-skew

# =============================================================================
# Checks
# =============================================================================
check-scan: | $(BUILD)/.exists
	$(PYTHON) flow/scripts/check_scan.py srch_slice $(CHECKS)/scan_srch_slice $(SCAN_SLICE_NETLIST)

check-scan-top: | $(BUILD)/.exists
	$(PYTHON) flow/scripts/check_scan.py srch_top $(CHECKS)/scan_srch_top $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

check-xprop: | $(BUILD)/.exists
	$(PYTHON) flow/scripts/check_xprop.py $(CHECKS)/xprop

check-size:
	$(PYTHON) flow/scripts/check_size.py srch_slice $(SLICE)/synth.v $(SLICE_ESTIMATE) \
	    srch_top $(TOP)/synth.v $(TOP_ESTIMATE)

check-holdbuf:
	CHECK_DATABASE=$(TREE_SLICE_DB) $(CHECK_OPENROAD) flow/scripts/check_holdbuf.tcl

check-holdbuf-top:
	CHECK_DATABASE=$(TREE_TOP_DB) $(CHECK_OPENROAD) flow/scripts/check_holdbuf.tcl

check-skew: | $(BUILD)/.exists
	CHECK_SPEF=$(TREE_SLICE_SPEF) $(PYTHON) flow/scripts/check_skew.py srch_slice $(TREE_SLICE_DB)

# the slice's own latency comes from check-skew
check-skew-top: check-skew
	CHECK_SPEF=$(TREE_TOP_SPEF) $(PYTHON) flow/scripts/check_skew.py srch_top $(TREE_TOP_DB) $(TREE_SLICE_LIB)

# the top's surviving mutants, each proved to change no output
check-proofs: | $(BUILD)/.exists
	bash tests/proofs/run.sh $(abspath $(CHECKS))/proofs

# =============================================================================
# Bad inputs
# =============================================================================
# $(call expect_fail,NAME,COMMAND): passes only when COMMAND prints NAME FAIL
# and exits non-zero
define expect_fail
	@mkdir -p $(FAULTS)
	@if $(2) > $(FAULTS)/$(1).log 2>&1; then \
	    echo "FAULT $(1) missed: the check passed"; exit 1; fi
	@if ! grep -q "FAIL" $(FAULTS)/$(1).log; then \
	    echo "FAULT $(1) missed: no FAIL line"; exit 1; fi
	@echo "FAULT $(1) caught: $$(grep -m1 'FAIL' $(FAULTS)/$(1).log)"
endef

check-faults: | $(BUILD)/.exists
	@mkdir -p $(FAULTS)
	sed -f tests/faults/scan_chain_cut.sed $(SCAN_SLICE_NETLIST) > $(FAULTS)/scan_chain_cut.v
	sed -f tests/faults/scan_reset_from_flop.sed $(SCAN_SLICE_NETLIST) > $(FAULTS)/scan_reset_from_flop.v
	CHECK_DATABASE=$(TREE_SLICE_DB) FAULT_DATABASE=$(FAULTS)/holdbuf_padding.odb \
	    $(CHECK_OPENROAD) tests/faults/holdbuf_padding.tcl > $(FAULTS)/holdbuf_padding_make.log 2>&1
	CHECK_DATABASE=$(TREE_SLICE_DB) FAULT_DATABASE=$(FAULTS)/skew_late_register.odb \
	    $(CHECK_OPENROAD) tests/faults/skew_late_register.tcl > $(FAULTS)/skew_late_register_make.log 2>&1
	$(call expect_fail,scan_chain_cut,$(PYTHON) flow/scripts/check_scan.py srch_slice \
	    $(FAULTS)/scan_chain_cut $(FAULTS)/scan_chain_cut.v)
	$(call expect_fail,scan_reset_from_flop,$(PYTHON) flow/scripts/check_scan.py srch_slice \
	    $(FAULTS)/scan_reset_from_flop $(FAULTS)/scan_reset_from_flop.v)
	$(call expect_fail,xprop_report_fifo,$(PYTHON) flow/scripts/check_xprop.py \
	    $(FAULTS)/xprop_report_fifo tests/faults/report_fifo_count_unreset.patch)
	$(call expect_fail,holdbuf_padding,CHECK_DATABASE=$(FAULTS)/holdbuf_padding.odb \
	    $(CHECK_OPENROAD) flow/scripts/check_holdbuf.tcl)
	$(call expect_fail,holdbuf_no_tree,CHECK_DATABASE=$(SLICE)/placed.odb \
	    $(CHECK_OPENROAD) flow/scripts/check_holdbuf.tcl)
	$(call expect_fail,skew_late_register,CHECK_WORK=$(FAULTS)/skew $(PYTHON) flow/scripts/check_skew.py \
	    srch_slice $(FAULTS)/skew_late_register.odb)
	$(call expect_fail,size_missing_netlist,$(PYTHON) flow/scripts/check_size.py srch_slice \
	    $(FAULTS)/missing.v $(SLICE_ESTIMATE))
	$(call expect_fail,size_stale_estimate,$(PYTHON) flow/scripts/check_size.py srch_top \
	    $(TOP)/synth.v 14000)

# The checks on the final databases, each on its own broken input
check-faults-final: check-flat-timing-fault check-ir-shift-fault check-mbist-fault
