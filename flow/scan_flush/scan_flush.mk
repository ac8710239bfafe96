# SCAN FLUSH AND RESET SIMULATION
# Both run in Icarus on the gate-level netlist, with run-time copies of the
# kit's cell models and the SRAM models of models/. A report stays for
# reading when its check fails. Each broken run edits a copy of the netlist
# and passes only when its check finds the fault.
.PHONY: scan-flush scan-flush-broken reset-sim reset-sim-broken

SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_STITCHING ?= $(REPORTS)/scan_chains.txt
SCAN_DIR ?= build/scan_flush
SCAN_BROKEN_CHAIN ?= 5
SCAN_BROKEN_POSITION ?= 100
SCAN_KIT_MODELS := $(SCAN_DIR)/kit/asap7_rvt.v $(SCAN_DIR)/kit/asap7_lvt.v
SCAN_SRAM_MODELS := $(wildcard models/fakeram*.sv)
SCAN_SCRIPTS := flow/scan_flush/netlist.py flow/scan_flush/flush.py flow/scan_flush/break_netlist.py

scan-flush: $(REPORTS)/scan_flush.txt
	@cat $<
	@tail -1 $< | grep -qx "SCAN FLUSH PASS" || { echo "scan-flush: a chain failed its flush or trace"; exit 1; }

scan-flush-broken: $(REPORTS)/scan_flush_broken.txt
	@cat $<
	@tail -1 $< | grep -qx "BROKEN CHAIN $(SCAN_BROKEN_CHAIN) DETECTED" \
	  || { echo "scan-flush-broken: the flush did not find the broken chain"; exit 1; }

reset-sim: $(REPORTS)/reset_sim.txt
	@cat $<
	@tail -1 $< | grep -qx "RESET SIM PASS" || { echo "reset-sim: a control output is unknown after reset"; exit 1; }

reset-sim-broken: $(REPORTS)/reset_sim_broken.txt
	@cat $<
	@tail -1 $< | grep -qx "RESET SIM FAIL" || { echo "reset-sim-broken: the cut reset was not found"; exit 1; }

$(SCAN_DIR)/.folder:
	@if [ -L build ] && [ ! -d build/ ]; then mkdir -p "$$(readlink build)"; fi
	@mkdir -p $(SCAN_DIR)/broken $(LOGS) $(REPORTS) $(STAMPS)
	@touch $@

# CELL MODELS
$(SCAN_KIT_MODELS) &: flow/scan_flush/kit_models.py | $(SCAN_DIR)/.folder
	$(PYTHON_EXE) flow/scan_flush/kit_models.py $(PLATFORM_DIR)/verilog/stdcell $(SCAN_DIR)/kit

# FLUSH
# $(1) netlist, $(2) run name, $(3) report, $(4) further checker options.
# The checker writes its verdict as the report's last line.
scan_flush_run = rm -f $(3); \
	$(PYTHON_EXE) flow/scan_flush/flush.py patterns --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/$(2).patterns > $(SCAN_DIR)/$(2).cycles \
	  || exit 1; \
	iverilog -g2012 -o $(SCAN_DIR)/$(2).vvp -s krh_scan_flush_tb -P krh_scan_flush_tb.CHAINS=$(SCAN_CHAINS) \
	  flow/scan_flush/krh_scan_flush_tb.sv $(1) $(SCAN_KIT_MODELS) $(SCAN_SRAM_MODELS) > $(LOGS)/$(2)_compile.log 2>&1 \
	  || { grep -v ifnone $(LOGS)/$(2)_compile.log | head -20; exit 1; }; \
	vvp -n $(SCAN_DIR)/$(2).vvp +patterns=$(SCAN_DIR)/$(2).patterns +cycles=$$(cat $(SCAN_DIR)/$(2).cycles) > $(LOGS)/$(2).log 2>&1 \
	  || { tail -20 $(LOGS)/$(2).log; exit 1; }; \
	$(PYTHON_EXE) flow/scan_flush/flush.py check --chains $(SCAN_CHAINS) --netlist $(1) --stitching $(SCAN_STITCHING) \
	  --log $(LOGS)/$(2).log --report $(3) $(4) > /dev/null; \
	test -s $(3) || { echo "$(2): no report written"; exit 1; }

$(STAMPS)/scan_flush.hash: $(SCAN_NETLIST) $(SCAN_KIT_MODELS) FORCE | $(SCAN_DIR)/.folder
	@$(STAMP) $@ --set "SCAN_CHAINS=$(SCAN_CHAINS)" $(SCAN_NETLIST) $(SCAN_STITCHING) $(SCAN_KIT_MODELS) $(SCAN_SRAM_MODELS) \
	  flow/scan_flush/krh_scan_flush_tb.sv $(SCAN_SCRIPTS)

$(REPORTS)/scan_flush.txt: $(STAMPS)/scan_flush.hash
	$(call scan_flush_run,$(SCAN_NETLIST),scan_flush,$@,)

# Two neighbours in one chain swap their scan inputs, so the chain skips a
# flop and its output turns over.
$(SCAN_DIR)/broken/scan_chain.v: $(STAMPS)/scan_flush.hash
	$(PYTHON_EXE) flow/scan_flush/break_netlist.py $(SCAN_NETLIST) $@ \
	  --swap-scan-inputs $(SCAN_BROKEN_CHAIN) $(SCAN_BROKEN_POSITION)

$(REPORTS)/scan_flush_broken.txt: $(SCAN_DIR)/broken/scan_chain.v
	$(call scan_flush_run,$<,scan_flush_broken,$@,--expect-broken $(SCAN_BROKEN_CHAIN))

# RESET SIMULATION
reset_sim_run = rm -f $(3); \
	iverilog -g2012 -o $(SCAN_DIR)/$(2).vvp -s krh_reset_tb \
	  flow/scan_flush/krh_reset_tb.sv $(1) $(SCAN_KIT_MODELS) $(SCAN_SRAM_MODELS) > $(LOGS)/$(2)_compile.log 2>&1 \
	  || { grep -v ifnone $(LOGS)/$(2)_compile.log | head -20; exit 1; }; \
	vvp -n $(SCAN_DIR)/$(2).vvp > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }; \
	grep -v '^\S*: \$$finish called' $(LOGS)/$(2).log > $(3)

$(STAMPS)/reset_sim.hash: $(SCAN_NETLIST) $(SCAN_KIT_MODELS) FORCE | $(SCAN_DIR)/.folder
	@$(STAMP) $@ $(SCAN_NETLIST) $(SCAN_KIT_MODELS) $(SCAN_SRAM_MODELS) flow/scan_flush/krh_reset_tb.sv

$(REPORTS)/reset_sim.txt: $(STAMPS)/reset_sim.hash
	$(call reset_sim_run,$(SCAN_NETLIST),reset_sim,$@)

# The core synchronizer's second stage drives nothing, so the core domain
# never sees its reset.
$(SCAN_DIR)/broken/reset_cut.v: $(STAMPS)/reset_sim.hash $(SCAN_SCRIPTS)
	$(PYTHON_EXE) flow/scan_flush/break_netlist.py $(SCAN_NETLIST) $@ --cut-reset rst_n

$(REPORTS)/reset_sim_broken.txt: $(SCAN_DIR)/broken/reset_cut.v
	$(call reset_sim_run,$<,reset_sim_broken,$@)
