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
	@$(STAMP) $@ --set "FILL_CELLS=$(FILL_CELLS)" $(FINAL_INPUT_DB) flow/final.tcl flow/wire_length.py

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(STAMPS)/final.hash
	FINAL_INPUT_DB=$(FINAL_INPUT_DB) FILL_CELLS="$(FILL_CELLS)" FINAL_DB=$(BUILD)/6_final.odb FINAL_DEF=$(BUILD)/6_final.def \
	  FINAL_NETLIST=$(BUILD)/6_final.v $(RUN_OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 \
	  || { rm -f $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v; tail -20 $(LOGS)/6_final.log; exit 1; }
	$(RUN_PYTHON) flow/wire_length.py --line "signal wire length: {} um" $(BUILD)/6_final.odb >> $(LOGS)/6_final.log 2>&1 \
	  || { rm -f $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v; tail -20 $(LOGS)/6_final.log; exit 1; }
	@grep "^signal wire length: " $(LOGS)/6_final.log || { rm -f $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v; \
	  echo "final: no wire length in $(LOGS)/6_final.log"; exit 1; }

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

VIEW_LIBERTY := krh_ss.lib krh_ff.lib krh_ss_min.lib krh_ff_min.lib
VIEW_FILES := krh.gds krh.lef krh.v krh.spef $(VIEW_LIBERTY) krh_func.sdc krh_shift.sdc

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
# OpenSTA's model writer, one corner a session, gives the model's pins,
# clock tree arcs and load tables. Its port arcs leave out the constraints'
# derates and the reference register of the port budgets, so
# flow/view_arcs.py replaces every port arc by the value of the block's own
# port timing (make port-slacks). Each corner has a max view and a min view
# (read_liberty -min), which differ only in the clock-to-output tables.
VIEW_LIBS_ss := $(SLOW_LIBS)
VIEW_LIBS_ff := $(FAST_LIBS)
.SECONDARY: $(foreach corner,ss ff,$(OBJECTS)/krh_$(corner)_writer.lib $(REPORTS)/port_arcs_$(corner).txt)

$(OBJECTS)/krh_%_writer.lib: $(VIEWS)/krh.spef $(BUILD)/6_final.odb $(SDC_FILE) flow/views.tcl $(VIEW_COUNTS)
	@test "$(words $(VIEW_LIBS_$*))" -gt 0 || { echo "views: no Liberty files for corner $*"; rm -f $@; exit 1; }
	$(call run_view,timing,VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SPEF=$< VIEW_LIB=$@ VIEW_LIBRARY=krh_$* \
	  SDC_FILE=$(SDC_FILE),views_timing_$*)

# Arguments: corner, target, extra options
define write_liberty
$(PYTHON_EXE) flow/view_arcs.py write --liberty $(OBJECTS)/krh_$(1)_writer.lib --arcs $(REPORTS)/port_arcs_$(1).txt \
  --out $(2) $(3) > $(LOGS)/views_arcs_$(notdir $(2)).log 2>&1 || { rm -f $(2); cat $(LOGS)/views_arcs_$(notdir $(2)).log; exit 1; }
@cat $(LOGS)/views_arcs_$(notdir $(2)).log
@pins=$$(grep -o '^ *pin("[^"]*")' $(2) | sort -u | wc -l); ports=$$(( $(call count_of,signal_ports) + $(call count_of,supply_ports) )); \
  test "$$(grep -c '^ *cell *("$(DESIGN_TOP)")' $(2))" -eq 1 -a "$$pins" -eq "$$ports" \
  || { echo "views: $(2) has $$pins pins for $$ports ports, or no cell $(DESIGN_TOP)"; rm -f $(2); exit 1; }; \
  echo "views: $(notdir $(2)) has $$pins pins"
endef

$(VIEWS)/krh_ss.lib $(VIEWS)/krh_ff.lib: $(VIEWS)/krh_%.lib: $(OBJECTS)/krh_%_writer.lib $(REPORTS)/port_arcs_%.txt \
	  flow/view_arcs.py $(VIEW_COUNTS)
	$(call write_liberty,$*,$@,--arrivals $(OBJECTS)/view_arrivals_$*.txt)

$(VIEWS)/krh_ss_min.lib $(VIEWS)/krh_ff_min.lib: $(VIEWS)/krh_%_min.lib: $(OBJECTS)/krh_%_writer.lib \
	  $(REPORTS)/port_arcs_%.txt flow/view_arcs.py $(VIEW_COUNTS)
	$(call write_liberty,$*,$@,--min)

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
$(call read_back,liberty,$(1)/krh_ss_min.lib,READBACK_LIBS="$(SLOW_LIBS)" READBACK_LIBRARY=krh_ss_min,$(4)_lib_ss_min,$(3)); \
$(call read_back,liberty,$(1)/krh_ff_min.lib,READBACK_LIBS="$(FAST_LIBS)" READBACK_LIBRARY=krh_ff_min,$(4)_lib_ff_min,$(3)); \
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
	sed '0,/^library (krh_ss_min)/ s//library (krh_ss)/' $(VIEWS)/krh_ss_min.lib > $(BROKEN_VIEWS)/krh_ss_min.lib
	sed '0,/pin("clk")/ s//pin("clk_in")/' $(VIEWS)/krh_ff_min.lib > $(BROKEN_VIEWS)/krh_ff_min.lib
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
	  --min-lib $(corner) $(VIEWS)/krh_$(corner)_min.lib \
	  --slacks $(corner) $(REPORTS)/port_slacks_$(corner).txt --arcs $(corner) $(REPORTS)/port_arcs_$(corner).txt)

views-tables: $(REPORTS)/views_readback.txt flow/views_tables.py \
	  $(foreach corner,ss ff,$(REPORTS)/port_slacks_$(corner).txt $(REPORTS)/port_arcs_$(corner).txt)
	@test -n "$(RUN)" || { echo "views-tables: name the run, as in RUN=r09"; exit 1; }
	$(PYTHON_EXE) flow/views_tables.py $(VIEW_TABLE_INPUTS) > $(REPORTS)/views_tables.rst
	@echo "views-tables: $(REPORTS)/views_tables.rst"
	$(if $(UPDATE),$(PYTHON_EXE) flow/views_tables.py $(VIEW_TABLE_INPUTS) --update $(UPDATE))

# PORT TIMING OF THE BLOCK
# The block's own port timing at SS and FF, from the final database with the
# views' SPEF and the functional constraints (driving cell and loads
# included), one corner a session: the worst slack of each interface and
# check, and the parts of the worst path of every port arc, from which the
# timing models' port arcs are written.
.PHONY: port-slacks views-compare views-compare-broken
port-slacks: $(foreach corner,ss ff,$(REPORTS)/port_slacks_$(corner).txt $(REPORTS)/port_arcs_$(corner).txt)

$(REPORTS)/port_slacks_%.txt $(REPORTS)/port_arcs_%.txt: $(VIEWS)/krh.spef $(BUILD)/6_final.odb $(SDC_FILE) flow/port_slacks.tcl
	@test "$(words $(VIEW_LIBS_$*))" -gt 0 || { echo "port-slacks: no Liberty files for corner $*"; exit 1; }
	PORT_LIBS="$(VIEW_LIBS_$*)" PORT_CORNER=$* PORT_SPEF=$(VIEWS)/krh.spef FINAL_DB=$(BUILD)/6_final.odb \
	  SDC_FILE=$(SDC_FILE) PORT_REPORT=$(REPORTS)/port_slacks_$*.txt PORT_ARCS=$(REPORTS)/port_arcs_$*.txt \
	  $(RUN_OPENROAD) flow/port_slacks.tcl > $(LOGS)/port_slacks_$*.log 2>&1 \
	  || { rm -f $(REPORTS)/port_slacks_$*.txt $(REPORTS)/port_arcs_$*.txt; tail -5 $(LOGS)/port_slacks_$*.log; exit 1; }
	@! grep -E "ERROR|Error" $(LOGS)/port_slacks_$*.log \
	  || { rm -f $(REPORTS)/port_slacks_$*.txt $(REPORTS)/port_arcs_$*.txt; echo "port-slacks: errors in $(LOGS)/port_slacks_$*.log"; exit 1; }
	@cat $(REPORTS)/port_slacks_$*.txt

# COMPARISON OF THE VIEWS WITH THE BLOCK'S PORT TIMING
# Every port arc of the four Liberty views against the block's own port
# timing (flow/view_arcs.py check): an arc optimistic by more than 0.01 ps
# (rounding of the written times), an arc that the block times and the view
# lacks, or one that the view has and the block does not time fails.
# Arguments: corner, view file, report, extra options
compare_view = $(PYTHON_EXE) flow/view_arcs.py check --liberty $(2) --arcs $(REPORTS)/port_arcs_$(1).txt \
	  --slacks $(REPORTS)/port_slacks_$(1).txt --report $(3) $(4)

VIEW_COMPARISONS := $(foreach corner,ss ff,$(REPORTS)/views_compare_$(corner).txt $(REPORTS)/views_compare_$(corner)_min.txt)

views-compare: $(VIEW_COMPARISONS)
	@cat $^

$(REPORTS)/views_compare_ss.txt $(REPORTS)/views_compare_ff.txt: $(REPORTS)/views_compare_%.txt: $(VIEWS)/krh_%.lib \
	  $(REPORTS)/port_arcs_%.txt $(REPORTS)/port_slacks_%.txt flow/view_arcs.py
	@$(call compare_view,$*,$<,$@.part,) || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@

$(REPORTS)/views_compare_ss_min.txt $(REPORTS)/views_compare_ff_min.txt: $(REPORTS)/views_compare_%_min.txt: \
	  $(VIEWS)/krh_%_min.lib $(REPORTS)/port_arcs_%.txt $(REPORTS)/port_slacks_%.txt flow/view_arcs.py
	@$(call compare_view,$*,$<,$@.part,--min) || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@

# One copy of the SS max view with the first setup arc of match_in_valid
# 1 ps smaller, one of the FF min view with the first clock-to-output table
# of match_out_valid 1 ps longer: the comparison must fail on each, at that
# arc.
BROKEN_COMPARE := $(BUILD)/views_compare_broken
views-compare-broken: $(VIEW_COMPARISONS)
	@rm -rf $(BROKEN_COMPARE) && mkdir -p $(BROKEN_COMPARE)
	awk '/pin\("match_in_valid"\)/ {port = 1} !done && port && /timing_type : setup_rising;/ {armed = 1} \
	  armed && /values\("/ {match($$0, /"[^"]+"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
	  sub(/"[^"]+"/, "\"" sprintf("%.5f", value - 1.0) "\""); armed = 0; done = 1} {print}' \
	  $(VIEWS)/krh_ss.lib > $(BROKEN_COMPARE)/krh_ss.lib
	awk '/pin\("match_out_valid"\)/ {port = 1} !done && port && /timing_type : rising_edge;/ {armed = 1} \
	  armed && /^ *values\("/ {match($$0, /"[^"]+"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); \
	  line = ""; for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] + 1.0); \
	  sub(/"[^"]+"/, "\"" line "\""); armed = 0; done = 1} {print}' \
	  $(VIEWS)/krh_ff_min.lib > $(BROKEN_COMPARE)/krh_ff_min.lib
	@for view in ss:krh_ss.lib:setup_rising: ff:krh_ff_min.lib:rising_edge:--min; do \
	  corner=$${view%%:*}; rest=$${view#*:}; file=$${rest%%:*}; rest=$${rest#*:}; arc=$${rest%%:*}; option=$${rest#*:}; \
	  if $(call compare_view,$$corner,$(BROKEN_COMPARE)/$$file,$(BROKEN_COMPARE)/$$file.txt,$$option) > /dev/null 2>&1; then \
	    echo "views-compare-broken: the broken $$file passed the comparison"; exit 1; fi; \
	  grep -q "^FAIL .* $$arc .*optimistic by 1.0" $(BROKEN_COMPARE)/$$file.txt \
	    || { echo "views-compare-broken: the broken $$file failed, but not at the changed arc"; cat $(BROKEN_COMPARE)/$$file.txt; exit 1; }; \
	  grep "^FAIL .* $$arc " $(BROKEN_COMPARE)/$$file.txt; \
	done; echo "views-compare-broken: both broken views failed at the changed arc"

# TRACE OF THE MODEL WRITER'S PORT ARCS
# The difference between OpenSTA's model writer's input arcs and the block's
# own port timing, split into its parts on a few inputs of each interface
# (flow/model_trace.tcl and flow/model_trace.py; make model-trace RUN=r25).
# Not a sign-off part: its table goes into the run record.
.PHONY: model-trace
TRACE_PORTS := match_in_valid match_in_data[51] match_out_ready m_axi_rvalid m_axi_rresp[1] m_axi_rdata[110] \
  noc_in[11] noc_in[181] s_axil_araddr[5] s_axil_wdata[22] scan_in[6] scan_in[16] scan_in[23]
# Arguments: corner, state, endpoints of the full state (or nothing)
run_trace = PORT_LIBS="$(VIEW_LIBS_$(1))" FINAL_DB=$(BUILD)/6_final.odb PORT_SPEF=$(VIEWS)/krh.spef SDC_FILE=$(SDC_FILE) \
	  TRACE_STATE=$(2) TRACE_OUT=$(REPORTS)/model_trace_$(1)_$(2).txt TRACE_ENDPOINTS=$(3) TRACE_PORTS='$(TRACE_PORTS)' \
	  $(RUN_OPENROAD) flow/model_trace.tcl > $(LOGS)/model_trace_$(1)_$(2).log 2>&1 \
	  || { rm -f $(REPORTS)/model_trace_$(1)_$(2).txt; tail -5 $(LOGS)/model_trace_$(1)_$(2).log; exit 1; }

model-trace: $(VIEWS)/krh.spef $(BUILD)/6_final.odb flow/model_trace.tcl flow/model_trace.py \
	  $(foreach corner,ss ff,$(OBJECTS)/krh_$(corner)_writer.lib)
	@test -n "$(RUN)" || { echo "model-trace: name the run, as in RUN=r25"; exit 1; }
	$(call run_trace,ss,full,)
	$(call run_trace,ss,nodriver,$(REPORTS)/model_trace_ss_full.txt)
	$(call run_trace,ss,noderate,$(REPORTS)/model_trace_ss_full.txt)
	$(call run_trace,ff,full,)
	$(call run_trace,ff,nodriver,$(REPORTS)/model_trace_ff_full.txt)
	$(call run_trace,ff,noderate,$(REPORTS)/model_trace_ff_full.txt)
	$(PYTHON_EXE) flow/model_trace.py --run $(RUN) \
	  $(foreach corner,ss ff,--corner $(corner) $(foreach state,full nodriver noderate,$(REPORTS)/model_trace_$(corner)_$(state).txt) \
	  $(OBJECTS)/krh_$(corner)_writer.lib) > $(REPORTS)/model_trace.rst
	@tail -1 $(REPORTS)/model_trace.rst
