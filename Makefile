include flow/config.mk

DESIGN_TOP := krh
BUILD := build/$(DESIGN_TOP)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
OBJECTS := $(BUILD)/objects
STAMPS := $(BUILD)/stamps
SDC_FILE := flow/krh.sdc

STAMP = $(PYTHON_EXE) flow/stamp.py
RUN_OPENROAD = $(OPENROAD) -exit -no_init -threads $(NUM_THREADS)
RUN_PYTHON = $(OPENROAD) -python -exit -no_init -threads $(NUM_THREADS)

# Synthesis reads the RTL list of design.json, apart from simulation models.
RTL_FILES := $(filter rtl/%,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null))

export DESIGN_TOP FLOW_HOME PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS MACRO_NAMES
export SLOW_LIBS FAST_LIBS DFF_LIB DONT_USE_CELLS NUM_THREADS SDC_FILE
export LANES SCAN_CHAINS CLOCK_PERIOD_PS ABC_DELAY_PS ABC_SCRIPT TIEHI_CELL TIELO_CELL ABC_DRIVER_CELL ABC_LOAD_FF
export CORE_SIZE PLACE_SITE PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PRIMARY_TAG MIN_CLOCK_LAYER GRT_ADJUSTMENT
export BUILD_DIR = $(BUILD)
export LOG_DIR = $(LOGS)
export REPORTS_DIR = $(REPORTS)
export OBJECTS_DIR = $(OBJECTS)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan global-place stitch place cts grt route picture picture-units picture-final signoff signoff-run ci ci-function ci-flow ci-early ci-floorplan ci-floorplan-broken checks sdc-checks clean FORCE

all: signoff

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/3_scan.odb
global-place: $(BUILD)/4_gpl.odb
stitch: $(BUILD)/4_stitched.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/5_route.odb
checks: $(REPORTS)/flow_checks.txt
sdc-checks: $(REPORTS)/sdc_checks.txt
ci-flow: $(REPORTS)/flow_checks.txt

# BUILD FOLDERS
# In a work area build/ is a link into /var/cache, whose target may be gone.
$(STAMPS)/.folders:
	@if [ -L build ] && [ ! -d build/ ]; then mkdir -p "$$(readlink build)"; fi
	@mkdir -p $(LOGS) $(REPORTS) $(OBJECTS) $(STAMPS)
	@touch $@

# SYNTHESIS
$(STAMPS)/synth.hash: FORCE | $(STAMPS)/.folders
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files from $(DESIGN_JSON)"; exit 1; }
	@$(STAMP) $@ --set "LANES=$(LANES)" --set "SCAN_CHAINS=$(SCAN_CHAINS)" --set "VT_LIST=$(VT_LIST)" \
	  --set "ABC_DELAY_PS=$(ABC_DELAY_PS)" --set "ABC_SCRIPT=$(ABC_SCRIPT)" --set "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  $(RTL_FILES) flow/synth.tcl flow/report_units.py $(SLOW_LIBS)

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	RTL_FILES="$(RTL_FILES)" NETLIST=$@ $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	$(PYTHON_EXE) flow/report_units.py $(REPORTS)/synth_units.json $(OBJECTS)/synth_instances.json $(DESIGN_TOP) > $(REPORTS)/synth_units.txt

# FLOORPLAN
$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ --set "CORE_SIZE=$(CORE_SIZE)" \
	  $(BUILD)/1_synth.v flow/floorplan.tcl flow/floorplan.py

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(RUN_OPENROAD) -python flow/floorplan.py > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

# POWER GRID
$(STAMPS)/pdn.hash: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_floorplan.odb flow/pdn.tcl

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(RUN_OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; exit 1; }

# SCAN FLOP SWAP
$(STAMPS)/scan.hash: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_pdn.odb flow/scan_swap.py

$(BUILD)/3_scan.odb: $(STAMPS)/scan.hash
	$(RUN_PYTHON) flow/scan_swap.py > $(LOGS)/3_scan.log 2>&1 || { tail -20 $(LOGS)/3_scan.log; exit 1; }

# GLOBAL PLACEMENT
$(STAMPS)/global_place.hash: $(BUILD)/3_scan.odb FORCE
	@$(STAMP) $@ --set "PLACE_DENSITY=$(PLACE_DENSITY)" --set "DONT_USE_CELLS=$(DONT_USE_CELLS)" $(BUILD)/3_scan.odb $(SDC_FILE) flow/place.tcl

$(BUILD)/4_gpl.odb: $(STAMPS)/global_place.hash
	PLACE_STEP=global $(RUN_OPENROAD) flow/place.tcl > $(LOGS)/4_gpl.log 2>&1 || { tail -20 $(LOGS)/4_gpl.log; exit 1; }

# SCAN STITCHING
$(STAMPS)/stitch.hash: $(BUILD)/4_gpl.odb FORCE
	@$(STAMP) $@ --set "SCAN_CHAINS=$(SCAN_CHAINS)" $(BUILD)/4_gpl.odb flow/scan_stitch.py

$(BUILD)/4_stitched.odb: $(STAMPS)/stitch.hash
	$(RUN_PYTHON) flow/scan_stitch.py > $(LOGS)/4_stitch.log 2>&1 || { tail -20 $(LOGS)/4_stitch.log; exit 1; }

# CI CHECKS
# One session per mode. The summary is written last, so it exists only when
# every check passed.
run_checks = for mode in $(SIGNOFF_MODES); do \
	  CHECK_DB=$(1) CHECK_MODE=$$mode CHECK_REPORT=$(REPORTS)/$(2)_$$mode.txt \
	  $(RUN_OPENROAD) -log $(LOGS)/$(2)_$$mode.log flow/flow_checks.tcl || exit 1; \
	done; \
	cat $(foreach mode,$(SIGNOFF_MODES),$(REPORTS)/$(2)_$(mode).txt) > $(3)

$(STAMPS)/checks.hash: $(BUILD)/4_stitched.odb FORCE
	@$(STAMP) $@ --set "SIGNOFF_MODES=$(SIGNOFF_MODES)" $(BUILD)/4_stitched.odb $(SDC_FILE) flow/flow_checks.tcl

$(REPORTS)/flow_checks.txt: $(STAMPS)/checks.hash
	$(call run_checks,$(BUILD)/4_stitched.odb,flow_checks,$@)

# The same constraint checks on the netlist, before any layout exists
$(STAMPS)/sdc_checks.hash: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ --set "SIGNOFF_MODES=$(SIGNOFF_MODES)" $(BUILD)/1_synth.v $(SDC_FILE) flow/flow_checks.tcl

$(REPORTS)/sdc_checks.txt: $(STAMPS)/sdc_checks.hash
	$(call run_checks,$(BUILD)/1_synth.v,sdc_checks,$@)

# DETAILED PLACEMENT
$(STAMPS)/place.hash: $(BUILD)/4_stitched.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_stitched.odb $(SDC_FILE) flow/place.tcl

$(BUILD)/5_place.odb: $(STAMPS)/place.hash
	PLACE_STEP=detail $(RUN_OPENROAD) flow/place.tcl > $(LOGS)/5_place.log 2>&1 || { tail -20 $(LOGS)/5_place.log; exit 1; }

# CLOCK TREES
$(STAMPS)/cts.hash: | $(STAMPS)/.folders
$(STAMPS)/cts.hash: $(BUILD)/5_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_place.odb $(SDC_FILE) flow/cts.tcl

$(BUILD)/5_cts.odb: $(STAMPS)/cts.hash
	$(RUN_OPENROAD) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 || { tail -20 $(LOGS)/5_cts.log; exit 1; }

# GLOBAL ROUTE
$(STAMPS)/grt.hash: | $(STAMPS)/.folders
$(STAMPS)/grt.hash: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ --set "GRT_ADJUSTMENT=$(GRT_ADJUSTMENT)" $(BUILD)/5_cts.odb $(SDC_FILE) flow/corners.tcl flow/grt.tcl

$(BUILD)/5_grt.odb: $(STAMPS)/grt.hash
	$(RUN_OPENROAD) flow/grt.tcl > $(LOGS)/5_grt.log 2>&1 || { tail -20 $(LOGS)/5_grt.log; exit 1; }

# DETAILED ROUTE
$(STAMPS)/route.hash: | $(STAMPS)/.folders
$(STAMPS)/route.hash: $(BUILD)/5_grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_grt.odb flow/corners.tcl flow/route.tcl

$(BUILD)/5_route.odb: $(STAMPS)/route.hash
	$(RUN_OPENROAD) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; exit 1; }

# PICTURE OF THE PLACED DESIGN
picture: $(REPORTS)/place.png

$(REPORTS)/place.png: $(BUILD)/5_place.odb flow/picture.py
	$(RUN_PYTHON) flow/picture.py > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

picture-units: $(REPORTS)/units_place.png

$(REPORTS)/units_place.png: $(BUILD)/5_place.odb flow/units_picture.py
	$(RUN_PYTHON) flow/units_picture.py $(BUILD)/5_place.odb $@ > $(LOGS)/units_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/units_picture.log; exit 1; }

picture-final: $(REPORTS)/final.png

$(REPORTS)/final.png: $(BUILD)/6_final.odb flow/picture.py
	$(RUN_PYTHON) flow/picture.py $(BUILD)/6_final.odb $@ > $(LOGS)/picture_final.log 2>&1 \
	  || { tail -20 $(LOGS)/picture_final.log; exit 1; }

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own checks
# on the same layout. Every part runs even when an earlier one fails, and the
# target fails if any did. signoff's verdict is the last line of its log.
# The parts run side by side, three at a time, and the power simulation uses
# four threads so that the whole stays within the machine.
SIGNOFF_OUT := build/signoff/krh
SIGNOFF_JOBS ?= 3
SIGNOFF_PARTS := signoff-run picture-final picture-units own-checks own-checks-broken scan-flush scan-flush-broken reset-sim reset-sim-broken power power-breakdown views views-broken views-compare views-compare-broken views-sta views-sta-broken

signoff: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_PARTS) \
	  || { echo "signoff: a part failed, see the lines above"; exit 1; }
	@echo "signoff: every part ran to its end"

signoff-run: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	signoff run signoff/krh.toml -j $(NUM_THREADS) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log; \
	  tail -1 $(LOGS)/signoff.log | grep -q "^SIGNOFF \(PASS\|OPEN\)"

# CONTINUOUS INTEGRATION
# The bench with its mutants and coverage, the flow through global placement
# with its checks, the early sign-off run on the placed database, and the
# floorplan and scan targets. Every part runs even when another fails.
#
# The function checks need no layout, so they run beside the layout parts,
# and the two lanes share NUM_THREADS. The layout lane is mostly serial
# (global placement keeps little more than one thread busy), so it gets a
# quarter of the threads and the function checks get the rest. Once the
# function lane ends, its job slot lets two layout parts run at once. With a
# single thread the lanes run one after the other.
CI_FLOW_THREADS := $(shell threads=$$(( $(NUM_THREADS) / 4 )); echo $$(( threads > 0 ? threads : 1 )))
CI_FUNCTION_THREADS := $(shell threads=$$(( $(NUM_THREADS) - $(CI_FLOW_THREADS) )); echo $$(( threads > 0 ? threads : 1 )))
CI_LANES := $(shell [ $(NUM_THREADS) -gt 1 ] && echo 2 || echo 1)

.PHONY: ci-function-lane ci-layout-lane

ci:
	@$(MAKE) --no-print-directory -k -j $(CI_LANES) --output-sync=line ci-function-lane ci-layout-lane \
	  || { echo "ci: a part failed, see the lines above"; exit 1; }
	@echo "ci: every part passed"

ci-function-lane:
	@$(MAKE) --no-print-directory ci-function NUM_THREADS=$(CI_FUNCTION_THREADS)

ci-layout-lane:
	@$(MAKE) --no-print-directory ci-flow ci-early ci-floorplan ci-floorplan-broken NUM_THREADS=$(CI_FLOW_THREADS)

ci-function:
	signoff run signoff/krh.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) --out build/signoff/function

ci-early: $(BUILD)/4_stitched.odb
	signoff run signoff/krh.toml --early $(BUILD)/4_stitched.odb -j $(NUM_THREADS) --out build/signoff/early

ci-floorplan: $(BUILD)/4_stitched.odb
	$(RUN_PYTHON) flow/check_floorplan.py $(BUILD)/4_stitched.odb $(BUILD)/3_scan.odb > $(LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(LOGS)/check_floorplan.log; exit $$status

# The same check on an outline 0.432 um narrower, made in memory: it must
# fail, and at the die and the core.
ci-floorplan-broken: $(BUILD)/4_stitched.odb
	@if FLOORPLAN_FAULT=outline $(RUN_PYTHON) flow/check_floorplan.py $(BUILD)/4_stitched.odb $(BUILD)/3_scan.odb \
	    > $(LOGS)/check_floorplan_broken.log 2>&1; then \
	  echo "ci-floorplan-broken: the narrower outline passed"; exit 1; fi
	@grep -q "^FAIL die 247.104 x 155.520 um" $(LOGS)/check_floorplan_broken.log \
	  && grep -q "^FAIL core (2.160, 2.160) to (244.944, 153.360) um" $(LOGS)/check_floorplan_broken.log \
	  || { echo "ci-floorplan-broken: the narrower outline failed, but not at the die and the core"; \
	       cat $(LOGS)/check_floorplan_broken.log; exit 1; }
	@grep -E "^(FAIL die|FAIL core|check_floorplan:)" $(LOGS)/check_floorplan_broken.log
	@echo "ci-floorplan-broken: the narrower outline failed at the die and the core"

clean:
	rm -rf $(BUILD)

FORCE:

# The ECO stage and its Vt trim follow routing, and the final stage reads the
# trimmed database.
include flow/eco.mk
include flow/power.mk
include flow/checks.mk
include flow/final.mk
include flow/views_sta.mk
include flow/scan_flush/scan_flush.mk
