# =============================================================================
# signoff.mk : Sign-off of both levels and hand-off views
# =============================================================================

.PHONY: signoff signoff-checks handoff

# Project checks on the final databases and netlists
FINAL_INPUTS := SCAN_SLICE_NETLIST=$(SLICE)/final.v SCAN_TOP_NETLIST=$(TOP)/final.v \
                TREE_SLICE_DB=$(SLICE)/final.odb TREE_TOP_DB=$(TOP)/final.odb \
                TREE_SLICE_SPEF=$(SLICE)/reports/final_slow.spef TREE_TOP_SPEF=$(TOP)/reports/final_slow.spef \
                TREE_SLICE_LIB=$(SLICE_VIEWS)/srch_slice_slow.lib
FINAL_CHECKS := check-size check-floorplan check-top-floorplan check-xprop \
                check-scan check-scan-top check-mbist check-holdbuf check-holdbuf-top \
                check-skew-top check-flat-timing check-ir-shift

# =============================================================================
# Sign-off
# =============================================================================
# Release 1.1's levels are built first, then the functional ECO on its top.
# The slice's run starts once the slice is built and runs beside the top's
# build; it must end before the tops' runs, since their levels check reads
# it. The release's top is signed off beside the ECO's build and sign-off.
# The project checks other than flat timing read only the final databases
# and netlists, so they run on the ECO top beside the sign-off runs, in two
# lanes: the MBIST simulation, the longest, alone in one, the rest in the
# other. Their output is kept in build/checks_eco/signoff_mbist.log and
# signoff_checks.log and shown after them; flat timing reads what the ECO
# top's run leaves. Each check runs whatever the others gave, and the
# verdict lists every one that failed. The two tops' runs and the MBIST
# simulation's build hold about 36 GB together (run record r29): no other
# top-level sign-off may run beside them.
ECO_LANE_CHECKS  = $(filter-out eco-check-mbist,$(ECO_FINAL_CHECKS))
MBIST_CORES     ?= 6

signoff:
	@$(MAKE) --no-print-directory slice-gds slice-views
	@mkdir -p $(ECO_CHECKS)
	@failed=""; \
	$(MAKE) --no-print-directory slice-signoff > $(BUILD)/signoff_slice.log 2>&1 & slice=$$!; \
	if ! $(MAKE) --no-print-directory top-gds eco-src; then \
	    wait $$slice; cat $(BUILD)/signoff_slice.log; echo "MAKE SIGNOFF FAIL: top build"; exit 1; fi; \
	wait $$slice || failed="$$failed srch_slice"; \
	cat $(BUILD)/signoff_slice.log; \
	$(MAKE) --no-print-directory top-signoff SIGNOFF_CORES=$(TOP_SIGNOFF_CORES) > $(BUILD)/signoff_top.log 2>&1 & top=$$!; \
	if ! $(MAKE) --no-print-directory eco-gds; then \
	    wait $$top; cat $(BUILD)/signoff_top.log; echo "MAKE SIGNOFF FAIL: ECO build"; exit 1; fi; \
	echo "[check] eco-check-mbist" > $(ECO_CHECKS)/signoff_mbist.log; \
	$(MAKE) --no-print-directory eco-check-mbist $(ECO_INPUTS) NUM_CORES=$(MBIST_CORES) \
	    >> $(ECO_CHECKS)/signoff_mbist.log 2>&1 & mbist=$$!; \
	$(MAKE) --no-print-directory eco-checks ECO_FLAT=0 ECO_FINAL_CHECKS="$(ECO_LANE_CHECKS)" \
	    > $(ECO_CHECKS)/signoff_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory eco-signoff SIGNOFF_CORES=$(TOP_SIGNOFF_CORES) || failed="$$failed srch_top_eco"; \
	echo "[check] check-flat-timing"; \
	$(MAKE) --no-print-directory check-flat-timing $(ECO_INPUTS) || failed="$$failed check-flat-timing"; \
	wait $$top || failed="$$failed srch_top"; \
	cat $(BUILD)/signoff_top.log; \
	wait $$checks || failed="$$failed checks"; \
	cat $(ECO_CHECKS)/signoff_checks.log; \
	wait $$mbist || failed="$$failed eco-check-mbist"; \
	cat $(ECO_CHECKS)/signoff_mbist.log; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

# the two tops' runs share the cores
TOP_SIGNOFF_CORES ?= 6

signoff-checks:
	@failed=""; \
	for check in $(FINAL_CHECKS); do \
	    echo "[check] $$check"; \
	    $(MAKE) --no-print-directory $$check $(FINAL_INPUTS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# =============================================================================
# Hand-off views
# =============================================================================
include flow/handoff.mk
