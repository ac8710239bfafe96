# FINAL STAGE
# Fill, supply connections and the final database, DEF, netlist and GDS. The
# input is a make variable, so the stage also runs on a copy of any routed
# database.
.PHONY: final views

FINAL_INPUT_DB ?= $(BUILD)/5_trim.odb
FILL_MASTERS := FILLERxp5_ASAP7_75t FILLER_ASAP7_75t DECAPx1_ASAP7_75t DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t
FILL_CELLS := $(foreach vt,$(VT_LIST),$(addsuffix _$(call vt_tag,$(vt)),$(FILL_MASTERS)))
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS := $(BUILD)/views
VIEW_COUNTS := $(OBJECTS)/view_counts.txt

final: $(BUILD)/6_final.gds

$(STAMPS)/final.hash: $(FINAL_INPUT_DB) FORCE | $(STAMPS)/.folders
	@$(STAMP) $@ --set "FILL_CELLS=$(FILL_CELLS)" $(FINAL_INPUT_DB) flow/final.tcl

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(STAMPS)/final.hash
	FINAL_INPUT_DB=$(FINAL_INPUT_DB) FILL_CELLS="$(FILL_CELLS)" FINAL_DB=$(BUILD)/6_final.odb FINAL_DEF=$(BUILD)/6_final.def \
	  FINAL_NETLIST=$(BUILD)/6_final.v $(RUN_OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 \
	  || { rm -f $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v; tail -20 $(LOGS)/6_final.log; exit 1; }

# GDS
# The SRAMs have no layout in the kit and stay empty cells. Every other
# missing cell, a via without shapes, a signal wire above the top routing
# layer or any reader warning but the known unit conversion fails the stream.
$(STAMPS)/gds.hash: $(BUILD)/6_final.def FORCE
	@$(STAMP) $@ --set "MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)" $(BUILD)/6_final.def flow/stream_gds.py $(KLAYOUT_TECH) \
	  $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(CELL_GDS)

$(BUILD)/6_final.gds: $(STAMPS)/gds.hash
	$(PYTHON_EXE) flow/stream_gds.py --def $(BUILD)/6_final.def --out $@ --top $(DESIGN_TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --abstract $(MACRO_NAMES) \
	  --max-layer $(MAX_ROUTING_LAYER) > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@if grep -i "warning" $(LOGS)/6_gds.log | grep -v "DEF UNITS does not match reader DBU"; then \
	  echo "gds: the reader warned, see $(LOGS)/6_gds.log"; rm -f $@; exit 1; fi
	@grep "^cut shapes" $(LOGS)/6_gds.log

# HAND-OFF VIEWS
.PHONY: views-broken views-tables

VIEW_FILES := krh.gds krh.lef krh.v krh.spef krh_ss.lib krh_ff.lib krh_func.sdc krh_shift.sdc

# Files left from older view sets are removed, so the folder holds the
# hand-off and nothing else.
views: $(REPORTS)/views_readback.txt
	@for file in $(VIEWS)/*; do \
	  [ -f "$$file" ] || continue; \
	  case " $(VIEW_FILES) " in *" $$(basename "$$file") "*) ;; *) echo "views: removing $$file"; rm -f "$$file";; esac; \
	done
	@cat $<

$(VIEWS)/.folder:
	@mkdir -p $(VIEWS) $(LOGS) $(OBJECTS) $(REPORTS)
	@touch $@

run_view = VIEW_STEP=$(1) VIEWS_DIR=$(VIEWS) FINAL_DB=$(BUILD)/6_final.odb $(2) \
	  $(RUN_OPENROAD) flow/views.tcl > $(LOGS)/$(3).log 2>&1 || { tail -20 $(LOGS)/$(3).log; exit 1; }
count_of = $$(awk '$$1 == "$(1)" {print $$2}' $(VIEW_COUNTS))

$(VIEWS)/krh.gds: $(BUILD)/6_final.gds | $(VIEWS)/.folder
	cp $< $@
	@cmp -s $< $@ || { echo "views: $@ differs from $<"; exit 1; }

# LEF abstract, and the counts that the other checks compare against
$(VIEWS)/krh.lef $(VIEW_COUNTS) &: $(BUILD)/6_final.odb flow/views.tcl | $(VIEWS)/.folder
	$(call run_view,abstract,VIEW_COUNTS=$(VIEW_COUNTS),views_abstract)
	@pins=$$(grep -c "^  PIN " $(VIEWS)/krh.lef); ports=$$(( $(call count_of,signal_ports) + $(call count_of,supply_ports) )); \
	  test "$$pins" -eq "$$ports" || { echo "views: krh.lef has $$pins pins for $$ports ports"; rm -f $(VIEWS)/krh.lef; exit 1; }; \
	  obstructions=$$(awk '/^  OBS/,/^  END$$/' $(VIEWS)/krh.lef | awk '$$1 == "LAYER" {print $$2}' | sort -u | tr '\n' ' '); \
	  for layer in M1 M2 M3 M4 M5 M6 M7; do \
	    case " $$obstructions" in *" $$layer "*) ;; *) echo "views: krh.lef has no obstruction on $$layer"; rm -f $(VIEWS)/krh.lef; exit 1;; esac; \
	  done; \
	  echo "views: krh.lef has $$pins pins and obstructions on $$obstructions"

$(VIEWS)/krh.v: $(BUILD)/6_final.v $(VIEW_COUNTS) | $(VIEWS)/.folder
	cp $< $@
	@cells=$$(grep -cE '^ +[A-Za-z0-9_]+ +[^ ]+ +\(\.' $@); expected=$(call count_of,logic_instances); \
	  test "$$cells" -eq "$$expected" -a "$$(grep -c '^module $(DESIGN_TOP) ' $@)" -eq 1 \
	  || { echo "views: krh.v has $$cells instances for $$expected in the database, or no module $(DESIGN_TOP)"; rm -f $@; exit 1; }; \
	  echo "views: krh.v has $$cells instances"

# PARASITICS
# Sign-off extracts every corner with the kit's single set of rules, so one
# SPEF serves SS, TT and FF.
$(VIEWS)/krh.spef: $(BUILD)/6_final.odb flow/views.tcl $(RCX_RULES) $(VIEW_COUNTS) | $(VIEWS)/.folder
	$(call run_view,parasitics,VIEW_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES),views_parasitics)
	@nets=$$(grep -c '^\*D_NET' $@); routed=$(call count_of,routed_nets); \
	  test "$$nets" -ge "$$routed" -a "$$routed" -gt 0 || { echo "views: $@ has $$nets nets for $$routed routed nets"; rm -f $@; exit 1; }; \
	  echo "views: krh.spef has $$nets nets"

# TIMING MODELS
VIEW_LIBS_ss := $(SLOW_LIBS)
VIEW_LIBS_ff := $(FAST_LIBS)

$(VIEWS)/krh_%.lib: $(VIEWS)/krh.spef $(BUILD)/6_final.odb $(SDC_FILE) flow/views.tcl $(VIEW_COUNTS)
	@test "$(words $(VIEW_LIBS_$*))" -gt 0 || { echo "views: no Liberty files for corner $*"; rm -f $@; exit 1; }
	$(call run_view,timing,VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SPEF=$< VIEW_LIB=$@ VIEW_LIBRARY=krh_$* \
	  VIEW_ARRIVALS=$(OBJECTS)/view_arrivals_$*.txt SDC_FILE=$(SDC_FILE),views_timing_$*)
	@pins=$$(grep -o '^ *pin("[^"]*")' $@ | sort -u | wc -l); ports=$$(( $(call count_of,signal_ports) + $(call count_of,supply_ports) )); \
	  test "$$(grep -c '^ *cell *("$(DESIGN_TOP)")' $@)" -eq 1 -a "$$pins" -eq "$$ports" \
	  || { echo "views: $@ has $$pins pins for $$ports ports, or no cell $(DESIGN_TOP)"; rm -f $@; exit 1; }; \
	  echo "views: krh_$*.lib has $$pins pins"

# CONSTRAINTS
# One file per mode, from the same constraints with the mode switch set
$(VIEWS)/krh_func.sdc $(VIEWS)/krh_shift.sdc: $(VIEWS)/krh_%.sdc: $(VIEWS)/krh.spef $(BUILD)/6_final.odb $(SDC_FILE) flow/views.tcl
	$(call run_view,sdc,VIEW_LIBS="$(SLOW_LIBS)" VIEW_SPEF=$< VIEW_MODE=$* VIEW_SDC=$@ SDC_FILE=$(SDC_FILE),views_sdc_$*)
	@for clock in clk ctl_clk; do \
	  grep -q "create_clock -name $$clock " $@ || { echo "views: $@ has no clock $$clock"; rm -f $@; exit 1; }; \
	done; \
	echo "views: krh_$*.sdc has $$(wc -l < $@) lines"

# READ-BACK
# Every view is opened once more in a fresh session, as chip integration
# reads it. A session that fails, warns, or ends without its summary line
# fails the view. Every view is tried before the target fails.
read_back = READBACK_CHECK=$(1) READBACK_FILE=$(2) VIEW_COUNTS=$(VIEW_COUNTS) $(3) \
	  $(RUN_OPENROAD) flow/views_readback.tcl > $(LOGS)/$(4).log 2>&1 \
	  && ! grep -E "WARNING|ERROR|Error" $(LOGS)/$(4).log \
	  && grep "^readback: .* reads: " $(LOGS)/$(4).log >> $(5).part \
	  || { failed="$$failed $(notdir $(2))"; tail -3 $(LOGS)/$(4).log; }

read_back_gds = $(PYTHON_EXE) flow/views_gds.py $(1) --top $(DESIGN_TOP) --counts $(VIEW_COUNTS) --abstract $(MACRO_NAMES) \
	  > $(LOGS)/$(2).log 2>&1 \
	  && ! grep -iE "warning|error" $(LOGS)/$(2).log \
	  && grep "^readback: .* reads: " $(LOGS)/$(2).log >> $(3).part \
	  || { failed="$$failed $(notdir $(1))"; tail -3 $(LOGS)/$(2).log; }

# Arguments: folder of the views, netlist for the parasitics and constraints,
# summary file, prefix of the logs
define read_back_views
failed=""; rm -f $(3).part; \
$(call read_back_gds,$(1)/krh.gds,$(4)_gds,$(3)); \
$(call read_back,lef,$(1)/krh.lef,,$(4)_lef,$(3)); \
$(call read_back,liberty,$(1)/krh_ss.lib,READBACK_LIBS="$(SLOW_LIBS)" READBACK_LIBRARY=krh_ss,$(4)_lib_ss,$(3)); \
$(call read_back,liberty,$(1)/krh_ff.lib,READBACK_LIBS="$(FAST_LIBS)" READBACK_LIBRARY=krh_ff,$(4)_lib_ff,$(3)); \
$(call read_back,netlist,$(1)/krh.v,READBACK_LIBS="$(SLOW_LIBS)",$(4)_netlist,$(3)); \
$(call read_back,parasitics,$(1)/krh.spef,READBACK_LIBS="$(SLOW_LIBS)" READBACK_NETLIST=$(2),$(4)_spef,$(3)); \
$(call read_back,constraints,$(1)/krh_func.sdc,READBACK_LIBS="$(SLOW_LIBS)" READBACK_NETLIST=$(2),$(4)_sdc_func,$(3)); \
$(call read_back,constraints,$(1)/krh_shift.sdc,READBACK_LIBS="$(SLOW_LIBS)" READBACK_NETLIST=$(2),$(4)_sdc_shift,$(3)); \
if [ -n "$$failed" ]; then echo "views: do not read back:$$failed"; rm -f $(3).part; exit 1; fi; \
mv $(3).part $(3)
endef

$(REPORTS)/views_readback.txt: $(addprefix $(VIEWS)/,$(VIEW_FILES)) flow/views_readback.tcl flow/views_gds.py
	@$(call read_back_views,$(VIEWS),$(VIEWS)/krh.v,$@,readback)

# BROKEN VIEWS
# Each copy carries one fault, and the read-back must refuse every one.
BROKEN_VIEWS := $(BUILD)/views_broken

views-broken: $(REPORTS)/views_readback.txt
	@rm -rf $(BROKEN_VIEWS) && mkdir -p $(BROKEN_VIEWS)
	head -c 1000000 $(VIEWS)/krh.gds > $(BROKEN_VIEWS)/krh.gds
	awk '$$1 == "PIN" && $$2 == "match_in_valid" {skip = 1} !skip {print} $$1 == "END" && $$2 == "match_in_valid" {skip = 0}' \
	  $(VIEWS)/krh.lef > $(BROKEN_VIEWS)/krh.lef
	head -n $$(( $$(wc -l < $(VIEWS)/krh_ss.lib) / 2 )) $(VIEWS)/krh_ss.lib > $(BROKEN_VIEWS)/krh_ss.lib
	sed 's/^  cell ("$(DESIGN_TOP)")/  cell ("$(DESIGN_TOP)_block")/' $(VIEWS)/krh_ff.lib > $(BROKEN_VIEWS)/krh_ff.lib
	sed '0,/ SDFHx1_ASAP7_75t_R / s// SDFHx9_ASAP7_75t_R /' $(VIEWS)/krh.v > $(BROKEN_VIEWS)/krh.v
	sed '0,/^\*1 / s/^\*1 .*/*1 no_such_net/' $(VIEWS)/krh.spef > $(BROKEN_VIEWS)/krh.spef
	sed '0,/-reference_pin \[get_pins {/ s//-reference_pin [get_pins {no_such_register\//' $(VIEWS)/krh_func.sdc > $(BROKEN_VIEWS)/krh_func.sdc
	grep -v "^create_clock -name clk " $(VIEWS)/krh_shift.sdc > $(BROKEN_VIEWS)/krh_shift.sdc
	@output=$$( $(call read_back_views,$(BROKEN_VIEWS),$(VIEWS)/krh.v,$(REPORTS)/views_broken.txt,readback_broken) 2>&1 ); \
	  echo "$$output" | tail -1; \
	  for view in $(VIEW_FILES); do \
	    echo "$$output" | tail -1 | grep -q " $$view\b" || { echo "views-broken: the broken $$view was read back without a fault"; exit 1; }; \
	  done; \
	  echo "views-broken: every broken view was refused"

# TABLES FOR THE INTEGRATION NOTES
# Pins, clock insertion delays, port arcs against the budgets and the
# models' margins against the block's own port slacks (make port-slacks), from the
# views of the run named by RUN. UPDATE names a document whose generated
# tables are replaced in place (make views-tables RUN=r09
# UPDATE=doc/integration.rst).
VIEW_TABLE_INPUTS = --lef $(VIEWS)/krh.lef --run $(RUN) \
	  $(foreach corner,ss ff,--lib $(corner) $(VIEWS)/krh_$(corner).lib $(OBJECTS)/view_arrivals_$(corner).txt \
	  --slacks $(corner) $(REPORTS)/port_slacks_$(corner).txt \
	  --slacks-nodriver $(corner) $(REPORTS)/port_slacks_$(corner)_nodriver.txt)

views-tables: $(REPORTS)/views_readback.txt flow/views_tables.py \
	  $(foreach corner,ss ff,$(REPORTS)/port_slacks_$(corner).txt $(REPORTS)/port_slacks_$(corner)_nodriver.txt)
	@test -n "$(RUN)" || { echo "views-tables: name the run, as in RUN=r09"; exit 1; }
	$(PYTHON_EXE) flow/views_tables.py $(VIEW_TABLE_INPUTS) > $(REPORTS)/views_tables.rst
	@echo "views-tables: $(REPORTS)/views_tables.rst"
	$(if $(UPDATE),$(PYTHON_EXE) flow/views_tables.py $(VIEW_TABLE_INPUTS) --update $(UPDATE))

# PORT SLACKS OF THE BLOCK
# The block's own worst slack per interface and check at SS and FF, from the
# final database with the views' SPEF, one corner a session, for comparison
# with the margins of the timing models in the integration notes
# (make port-slacks). Not a sign-off part. The _nodriver reports time the
# inputs without the driving cell, as the models are written.
.PHONY: port-slacks
port-slacks: $(foreach corner,ss ff,$(REPORTS)/port_slacks_$(corner).txt $(REPORTS)/port_slacks_$(corner)_nodriver.txt)

# Arguments: corner, PORT_DRIVING_CELL, report, log name
run_port_slacks = @test "$(words $(VIEW_LIBS_$(1)))" -gt 0 || { echo "port-slacks: no Liberty files for corner $(1)"; exit 1; }; \
	PORT_LIBS="$(VIEW_LIBS_$(1))" PORT_CORNER=$(1) PORT_DRIVING_CELL=$(2) PORT_SPEF=$(VIEWS)/krh.spef FINAL_DB=$(BUILD)/6_final.odb \
	  SDC_FILE=$(SDC_FILE) PORT_REPORT=$(3) $(RUN_OPENROAD) flow/port_slacks.tcl > $(LOGS)/$(4).log 2>&1 \
	  || { rm -f $(3); tail -5 $(LOGS)/$(4).log; exit 1; }; \
	! grep -E "ERROR|Error" $(LOGS)/$(4).log || { rm -f $(3); echo "port-slacks: errors in $(LOGS)/$(4).log"; exit 1; }; \
	cat $(3)

$(REPORTS)/port_slacks_%_nodriver.txt: $(VIEWS)/krh.spef $(BUILD)/6_final.odb $(SDC_FILE) flow/port_slacks.tcl
	$(call run_port_slacks,$*,0,$@,port_slacks_$*_nodriver)

$(REPORTS)/port_slacks_%.txt: $(VIEWS)/krh.spef $(BUILD)/6_final.odb $(SDC_FILE) flow/port_slacks.tcl
	$(call run_port_slacks,$*,1,$@,port_slacks_$*)
