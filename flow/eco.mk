# ECO
# On the routed database with extracted parasitics: the control tree is
# matched to the core tree again, and slew, setup and hold are repaired; the
# new cells are placed and the design is routed again from its guides. A
# second session extracts the new wires and reports the slack. The final
# stage reads the result.
.PHONY: eco

RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

eco: $(BUILD)/5_eco.odb

$(STAMPS)/eco.hash: | $(STAMPS)/.folders
$(STAMPS)/eco.hash: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ --set "GRT_ADJUSTMENT=$(GRT_ADJUSTMENT)" $(BUILD)/5_route.odb $(SDC_FILE) $(RCX_RULES) \
	  flow/corners.tcl flow/eco.tcl

$(BUILD)/5_eco.odb: $(STAMPS)/eco.hash
	ECO_STEP=repair RCX_RULES=$(RCX_RULES) $(RUN_OPENROAD) flow/eco.tcl > $(LOGS)/5_eco.log 2>&1 \
	  || { tail -20 $(LOGS)/5_eco.log; exit 1; }
	ECO_STEP=report RCX_RULES=$(RCX_RULES) $(RUN_OPENROAD) flow/eco.tcl > $(LOGS)/5_eco_report.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/5_eco_report.log; exit 1; }
