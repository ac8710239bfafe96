# OWN CHECKS
# Utilization, macro keep-outs, SLVT share and clock gating on the database
# of CHECK_INPUT_DB. The report stays for reading when a check fails.
.PHONY: own-checks own-checks-broken

CHECK_INPUT_DB ?= $(BUILD)/6_final.odb
CHECK_FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
CHECK_LIBS := $(SLOW_LIBS)
CHECK_SLVT_LEF := $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

run_own_checks = CHECK_DB=$(CHECK_INPUT_DB) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_LIBS="$(CHECK_LIBS)" \
	  CHECK_SLVT_LEF=$(CHECK_SLVT_LEF) CHECK_FAULT=$(1) CHECK_REPORT=$(2) \
	  $(RUN_OPENROAD) flow/own_checks.tcl > $(3) 2>&1 || { grep -v STA-1212 $(3) | tail -20; exit 1; }

own-checks: $(REPORTS)/own_checks.txt
	@cat $<
	@grep -qx "OWN CHECKS MET" $< || { echo "own-checks: a check failed"; exit 1; }

$(STAMPS)/own_checks.hash: $(CHECK_INPUT_DB) $(CHECK_FLOORPLAN_DB) FORCE | $(STAMPS)/.folders
	@$(STAMP) $@ --set "CHECK_INPUT_DB=$(CHECK_INPUT_DB)" --set "CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB)" \
	  $(CHECK_INPUT_DB) $(CHECK_FLOORPLAN_DB) flow/own_checks.tcl flow/power/clock_gating.tcl

$(REPORTS)/own_checks.txt: $(STAMPS)/own_checks.hash
	$(call run_own_checks,,$@,$(LOGS)/own_checks.log)

# BROKEN INPUTS
# Each fault is made in memory on the same database and must fail the check
# named after it, and the report must not end in OWN CHECKS MET.
OWN_CHECK_FAULTS := rows:utilization-rows halo:cells-in-halos overlap:cells-on-macros grid:macros-on-grid \
  core:macros-in-core blockage:soft-blockages slvt:slvt-cells gating:gated-flops
fault_check = $(word 2,$(subst :, ,$(filter $(1):%,$(OWN_CHECK_FAULTS))))
OWN_CHECK_BROKEN := $(foreach entry,$(OWN_CHECK_FAULTS),$(REPORTS)/own_checks_broken/$(firstword $(subst :, ,$(entry))).txt)

own-checks-broken: $(OWN_CHECK_BROKEN)
	@for report in $^; do grep " FAIL$$" $$report | sed "s|^|$$(basename $$report .txt): |"; done
	@echo "own-checks-broken: every fault failed its check"

$(REPORTS)/own_checks_broken/%.txt: $(STAMPS)/own_checks.hash
	@mkdir -p $(@D)
	$(call run_own_checks,$*,$@,$(LOGS)/own_checks_$*.log)
	@grep -q "^$(call fault_check,$*) .* FAIL$$" $@ || { echo "own-checks-broken: the fault $* left $(call fault_check,$*) passing"; exit 1; }
	@! grep -qx "OWN CHECKS MET" $@ || { echo "own-checks-broken: the fault $* ends in OWN CHECKS MET"; exit 1; }
