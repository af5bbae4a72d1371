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
# it. Release 1.1's top is signed off beside the ECO's build. The project
# checks other than flat timing read only the final databases and netlists.
# The machine has 47 GB and no swap, and the runs below are placed by their
# peaks as measured in run record r30: a top's sign-off held up to 12.3 GB
# in its own process, 2.8 GB in a timing run and 4.3 GB in its DRC runs;
# the MBIST simulation's build 5.2 GB in Verilator and up to 4.3 GB in
# each compiler process, and the top scan check's build as much. With both
# tops' sign-offs and both builds at once (commit 93fbc4c) the processes
# held 50 GB and the kernel stopped the ECO top's sign-off (run r30). So
# the MBIST simulation's build, at four jobs, runs beside release 1.1's
# top's sign-off alone; the ECO top's sign-off starts once that build has
# ended, and the other checks once release 1.1's top's sign-off has ended.
# Flat timing reads what the ECO top's run leaves. The sign-offs' and the
# checks' output is kept in build/signoff_*.log and
# build/checks_eco/signoff_*.log and shown after them. Each check runs
# whatever the others gave, and the verdict lists every one that failed.
# No other top-level sign-off may run beside make signoff.
ECO_LANE_CHECKS  = $(filter-out eco-check-mbist,$(ECO_FINAL_CHECKS))
MBIST_CORES     ?= 4
MBIST_LOG        = $(ECO_CHECKS)/signoff_mbist.log
# the simulation opens its log once the build has ended
MBIST_RUN_LOG    = $(ECO_CHECKS)/mbist/run.log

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
	echo "[check] eco-check-mbist" > $(MBIST_LOG); rm -f $(MBIST_RUN_LOG); \
	$(MAKE) --no-print-directory eco-check-mbist $(ECO_INPUTS) NUM_CORES=$(MBIST_CORES) \
	    >> $(MBIST_LOG) 2>&1 & mbist=$$!; \
	while kill -0 $$mbist 2>/dev/null && [ ! -e $(MBIST_RUN_LOG) ]; do sleep 20; done; \
	$(MAKE) --no-print-directory eco-signoff SIGNOFF_CORES=$(TOP_SIGNOFF_CORES) > $(BUILD)/signoff_top_eco.log 2>&1 & eco=$$!; \
	wait $$top || failed="$$failed srch_top"; \
	cat $(BUILD)/signoff_top.log; \
	$(MAKE) --no-print-directory eco-checks ECO_FLAT=0 ECO_FINAL_CHECKS="$(ECO_LANE_CHECKS)" \
	    > $(ECO_CHECKS)/signoff_checks.log 2>&1 & checks=$$!; \
	wait $$eco || failed="$$failed srch_top_eco"; \
	cat $(BUILD)/signoff_top_eco.log; \
	echo "[check] check-flat-timing"; \
	$(MAKE) --no-print-directory check-flat-timing $(ECO_INPUTS) || failed="$$failed check-flat-timing"; \
	wait $$checks || failed="$$failed checks"; \
	cat $(ECO_CHECKS)/signoff_checks.log; \
	wait $$mbist || failed="$$failed eco-check-mbist"; \
	cat $(MBIST_LOG); \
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
