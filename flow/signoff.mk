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
                check-skew-top check-flat-timing check-ir-shift check-proofs \
                check-antenna check-antenna-top check-topmetal-top

# =============================================================================
# Sign-off
# =============================================================================
# The slice is built first. Its run starts once it is built and runs beside
# the top's build; it must end before the top's run, since the top's levels
# check reads it. The machine has 47 GB and no swap, and the runs are placed
# by the peaks measured in run record r30: a top's sign-off held up to
# 12.3 GB in its own process, 2.8 GB in a timing run and 4.3 GB in its DRC
# runs; the MBIST simulation's build 5.2 GB in Verilator and up to 5.7 GB in
# each compiler process, and the top scan check's build as much. So the
# MBIST simulation's build, at four jobs, runs beside the top's sign-off
# alone, and the other checks start once that build has ended. Flat timing
# reads what the top's run leaves. The output of the sign-offs and checks is
# kept in build/signoff_*.log and build/checks/signoff_*.log and shown after
# them. Each check runs whatever the others gave, and the verdict lists
# every one that failed. No other top-level sign-off may run beside make
# signoff.
LANE_CHECKS    = $(filter-out check-mbist check-flat-timing,$(FINAL_CHECKS))
MBIST_CORES   ?= 4
MBIST_LOG      = $(CHECKS)/signoff_mbist.log
# the simulation opens its log once the build has ended
MBIST_RUN_LOG  = $(CHECKS)/mbist/run.log

signoff:
	@$(MAKE) --no-print-directory slice-gds slice-views
	@mkdir -p $(CHECKS)
	@failed=""; \
	$(MAKE) --no-print-directory slice-signoff > $(BUILD)/signoff_slice.log 2>&1 & slice=$$!; \
	if ! $(MAKE) --no-print-directory top-gds; then \
	    wait $$slice; cat $(BUILD)/signoff_slice.log; echo "MAKE SIGNOFF FAIL: top build"; exit 1; fi; \
	wait $$slice || failed="$$failed srch_slice"; \
	cat $(BUILD)/signoff_slice.log; \
	$(MAKE) --no-print-directory top-signoff > $(BUILD)/signoff_top.log 2>&1 & top=$$!; \
	echo "[check] check-mbist" > $(MBIST_LOG); rm -f $(MBIST_RUN_LOG); \
	$(MAKE) --no-print-directory check-mbist $(FINAL_INPUTS) NUM_CORES=$(MBIST_CORES) \
	    >> $(MBIST_LOG) 2>&1 & mbist=$$!; \
	while kill -0 $$mbist 2>/dev/null && [ ! -e $(MBIST_RUN_LOG) ]; do sleep 20; done; \
	$(MAKE) --no-print-directory signoff-checks FINAL_CHECKS="$(LANE_CHECKS)" \
	    > $(CHECKS)/signoff_checks.log 2>&1 & checks=$$!; \
	wait $$top || failed="$$failed srch_top"; \
	cat $(BUILD)/signoff_top.log; \
	echo "[check] check-flat-timing"; \
	$(MAKE) --no-print-directory check-flat-timing $(FINAL_INPUTS) || failed="$$failed check-flat-timing"; \
	wait $$checks || failed="$$failed checks"; \
	cat $(CHECKS)/signoff_checks.log; \
	wait $$mbist || failed="$$failed check-mbist"; \
	cat $(MBIST_LOG); \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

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
