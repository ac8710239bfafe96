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
	  flow/corners.tcl flow/eco.tcl flow/wire_length.py

$(BUILD)/5_eco.odb: $(STAMPS)/eco.hash
	ECO_STEP=repair RCX_RULES=$(RCX_RULES) $(RUN_OPENROAD) flow/eco.tcl > $(LOGS)/5_eco.log 2>&1 \
	  || { tail -20 $(LOGS)/5_eco.log; exit 1; }
	$(RUN_PYTHON) flow/wire_length.py --line "signal wire length: {} um before the ECO, {} um after" \
	  $(BUILD)/5_route.odb $(BUILD)/5_eco.odb > $(LOGS)/5_eco_length.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/5_eco_length.log; exit 1; }
	@grep "^signal wire length: " $(LOGS)/5_eco_length.log | tee -a $(REPORTS)/5_eco.txt | grep -q . \
	  || { rm -f $@; echo "eco: no wire length in $(LOGS)/5_eco_length.log"; exit 1; }
	ECO_STEP=report RCX_RULES=$(RCX_RULES) $(RUN_OPENROAD) flow/eco.tcl > $(LOGS)/5_eco_report.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/5_eco_report.log; exit 1; }

# VT TRIM
# On the routed ECO with extracted parasitics: low-threshold logic cells on
# paths with less than 2 ps of hold slack become their regular-threshold
# twins, of the same size and pin shapes, where setup keeps its margin. No
# cell moves and no wire changes. The final stage reads the result.
.PHONY: trim

trim: $(BUILD)/5_trim.odb

$(STAMPS)/trim.hash: | $(STAMPS)/.folders
$(STAMPS)/trim.hash: $(BUILD)/5_eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_eco.odb $(OBJECTS)/5_eco.spef $(SDC_FILE) flow/corners.tcl flow/eco.tcl flow/trim.tcl

$(BUILD)/5_trim.odb: $(STAMPS)/trim.hash
	$(RUN_OPENROAD) flow/trim.tcl > $(LOGS)/5_trim.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/5_trim.log; exit 1; }
