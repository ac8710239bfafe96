# POWER RUNS
# The bench runs on the netlist of POWER_INPUT_DB and its switching activity
# gives the power of three runs at the typical corner. The target fails when
# a limit of the specification is missed, and the report stays for reading.
.PHONY: power power-sim power-breakdown

POWER_INPUT_DB ?= $(BUILD)/6_final.odb
POWER_DIR ?= build/power
POWER_RUNS := full_rate quarter_rate idle
POWER_WINDOW_NS ?= 4000
POWER_SIM_JOBS ?= 4
POWER_LIBS := $(call corner_libs,TT) $(MACRO_LIBS)
POWER_SCOPE := krh_power_top/u_bench/dut
POWER_CELL_MODELS := $(POWER_DIR)/cells/asap7_rvt.v $(POWER_DIR)/cells/asap7_lvt.v

design_field = $(shell $(PYTHON_EXE) -c 'import json, sys; value = json.load(open(sys.argv[1]))$(1); print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) 2>/dev/null)
POWER_BENCH_FILES := $(call design_field,["bench"]["files"])
POWER_TIMESCALE := $(call design_field,["bench"]["timescale"])
POWER_PERIOD_NS := $(call design_field,["clocks"][0]["period_ns"])
POWER_MODELS := $(filter models/%,$(call design_field,["files"]))

power: $(REPORTS)/power_runs.txt
	@cat $<
	@grep -qx "POWER RUNS MET" $< || { echo "power: a limit of the specification is missed"; exit 1; }

power-sim: $(POWER_DIR)/sim/krh_power_sim

$(POWER_DIR)/.folder:
	@if [ -L build ] && [ ! -d build/ ]; then mkdir -p "$$(readlink build)"; fi
	@mkdir -p $(POWER_DIR)/runs $(LOGS) $(REPORTS) $(STAMPS)
	@touch $@

# NETLIST
$(STAMPS)/power_netlist.hash: $(POWER_INPUT_DB) FORCE | $(POWER_DIR)/.folder
	@$(STAMP) $@ $(POWER_INPUT_DB) flow/power/write_netlist.tcl

$(POWER_DIR)/krh_power.v: $(STAMPS)/power_netlist.hash
	POWER_DB=$(POWER_INPUT_DB) POWER_NETLIST=$@ $(RUN_OPENROAD) flow/power/write_netlist.tcl > $(LOGS)/power_netlist.log 2>&1 \
	  || { tail -20 $(LOGS)/power_netlist.log; exit 1; }

# CELL MODELS
# Run-time copies of the kit's models, edited for a zero-delay simulation
$(POWER_CELL_MODELS) &: flow/power/cell_models.py | $(POWER_DIR)/.folder
	$(PYTHON_EXE) flow/power/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(POWER_DIR)/cells

# GATE-LEVEL BENCH
POWER_SIM_SOURCES = flow/power/krh_power_top.sv $(POWER_BENCH_FILES) $(POWER_DIR)/krh_power.v $(POWER_MODELS) $(POWER_CELL_MODELS)

$(STAMPS)/power_sim.hash: $(POWER_DIR)/krh_power.v $(POWER_CELL_MODELS) FORCE
	@test -n "$(POWER_BENCH_FILES)" -a -n "$(POWER_MODELS)" || { echo "power: no bench or model files from $(DESIGN_JSON)"; exit 1; }
	@$(STAMP) $@ --set "TIMESCALE=$(POWER_TIMESCALE)" $(POWER_SIM_SOURCES)

$(POWER_DIR)/sim/krh_power_sim: $(STAMPS)/power_sim.hash
	rm -rf $(POWER_DIR)/sim
	verilator --binary --timing --trace --trace-underscore --trace-depth 3 --timescale $(POWER_TIMESCALE) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
	  -j $(POWER_SIM_JOBS) --output-split 20000 --top-module krh_power_top \
	  -Mdir $(POWER_DIR)/sim -o krh_power_sim $(POWER_SIM_SOURCES) > $(LOGS)/power_sim.log 2>&1 \
	  || { grep -m 20 '%Error' $(LOGS)/power_sim.log; exit 1; }

# ACTIVITY
# Each run goes twice: once to find the bench's window, once to dump it.
$(POWER_DIR)/runs/%.window: $(POWER_DIR)/sim/krh_power_sim flow/power/activity_run.py
	$(PYTHON_EXE) flow/power/activity_run.py --sim $< --name $* --out $(POWER_DIR)/runs \
	  --period-ns $(POWER_PERIOD_NS) --window-ns $(POWER_WINDOW_NS) +test=$*

# POWER
$(REPORTS)/power_runs.txt: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/runs/$(run).window) flow/power_runs.tcl flow/power/clock_gating.tcl $(POWER_INPUT_DB) $(SDC_FILE)
	POWER_DB=$(POWER_INPUT_DB) POWER_LIBS="$(POWER_LIBS)" POWER_RUN_DIR=$(POWER_DIR)/runs POWER_RUNS="$(POWER_RUNS)" \
	  POWER_SCOPE=$(POWER_SCOPE) POWER_SPEF=$(POWER_DIR)/krh_power.spef POWER_REPORT=$@ $(RUN_OPENROAD) flow/power_runs.tcl > $(LOGS)/power_runs.log 2>&1 \
	  || { tail -20 $(LOGS)/power_runs.log; exit 1; }

# BREAKDOWN BY PART
# The same activity and parasitics split into the clock trunk, the gated
# branches, the flops by clock, the repair buffers and the logic by unit,
# with the matches that each window holds. A report, not a limit.
power-breakdown: $(REPORTS)/power_breakdown.txt
	@cat $<

$(REPORTS)/power_breakdown.txt: $(REPORTS)/power_runs.txt flow/power_breakdown.tcl flow/power/clock_gating.tcl
	POWER_DB=$(POWER_INPUT_DB) POWER_LIBS="$(POWER_LIBS)" POWER_RUN_DIR=$(POWER_DIR)/runs POWER_RUNS="$(POWER_RUNS)" \
	  POWER_SCOPE=$(POWER_SCOPE) POWER_SPEF=$(POWER_DIR)/krh_power.spef POWER_BREAKDOWN=$@ \
	  $(RUN_OPENROAD) flow/power_breakdown.tcl > $(LOGS)/power_breakdown.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/power_breakdown.log; exit 1; }
