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
        check-skew check-skew-top check-faults check-proofs check-antenna check-antenna-top check-antenna-fault \
        check-topmetal-top check-topmetal-fault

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

# Antenna ratios of the streamed GDS, slice and SRAM layouts included
check-antenna: | $(BUILD)/.exists
	$(PYTHON) flow/scripts/check_antenna.py srch_slice $(SLICE)/final.gds $(CHECKS)/antenna_srch_slice

check-antenna-top: | $(BUILD)/.exists
	$(PYTHON) flow/scripts/check_antenna.py srch_top $(TOP)/final.gds $(CHECKS)/antenna_srch_top

# TopMetal tables of the kit's deck with its recommended rules (TM2.bR)
check-topmetal-top: | $(BUILD)/.exists
	$(PYTHON_EXE) flow/scripts/check_topmetal.py srch_top $(TOP)/final.gds $(CHECKS)/topmetal_srch_top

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

# The bare wire must fail on Metal3, and the same wire with a diode on Metal1
# must pass
check-antenna-fault: | $(BUILD)/.exists
	@mkdir -p $(FAULTS)
	$(PYTHON_EXE) tests/faults/antenna_long_wire.py $(FAULTS)/antenna_long_wire.gds antenna_long_wire
	$(PYTHON_EXE) tests/faults/antenna_long_wire.py $(FAULTS)/antenna_diode.gds antenna_diode --diode
	$(call expect_fail,antenna_long_wire,$(PYTHON) flow/scripts/check_antenna.py antenna_long_wire \
	    $(FAULTS)/antenna_long_wire.gds $(FAULTS)/antenna_long_wire)
	@if ! grep -q '^Ant.b_Metal3  *1 ' $(FAULTS)/antenna_long_wire.log; then \
	    echo "FAULT antenna_long_wire missed: no Ant.b_Metal3 marker"; exit 1; fi
	$(PYTHON) flow/scripts/check_antenna.py antenna_diode $(FAULTS)/antenna_diode.gds $(FAULTS)/antenna_diode

# Wide TopMetal2 lines 2.5 um apart must fail on TM2.bR, and the same lines
# 5.5 um apart must pass
check-topmetal-fault: | $(BUILD)/.exists
	@mkdir -p $(FAULTS)
	$(PYTHON_EXE) tests/faults/topmetal_close_lines.py $(FAULTS)/topmetal_close_lines.gds topmetal_close_lines
	$(PYTHON_EXE) tests/faults/topmetal_close_lines.py $(FAULTS)/topmetal_spaced_lines.gds topmetal_spaced_lines --spaced
	$(call expect_fail,topmetal_close_lines,$(PYTHON_EXE) flow/scripts/check_topmetal.py topmetal_close_lines \
	    $(FAULTS)/topmetal_close_lines.gds $(FAULTS)/topmetal_close_lines)
	@if ! grep -q '^ *TM2.bR unshielded  *1 ' $(FAULTS)/topmetal_close_lines.log; then \
	    echo "FAULT topmetal_close_lines missed: no TM2.bR marker"; exit 1; fi
	$(PYTHON_EXE) flow/scripts/check_topmetal.py topmetal_spaced_lines $(FAULTS)/topmetal_spaced_lines.gds \
	    $(FAULTS)/topmetal_spaced_lines

# The checks on the final databases, each on its own broken input
check-faults-final: check-flat-timing-fault check-ir-shift-fault check-mbist-fault check-antenna-fault \
                    check-topmetal-fault
