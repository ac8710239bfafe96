# FINAL STAGE
# Fill, supply connections and the final database, DEF, netlist and GDS. The
# input is a make variable, so the stage also runs on a copy of any routed
# database.
.PHONY: final views

FINAL_INPUT_DB ?= $(BUILD)/5_route.odb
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
views: $(addprefix $(VIEWS)/,krh.gds krh.lef krh.v krh_ss.spef krh_ff.spef krh_ss.lib krh_ff.lib krh.sdc)

$(VIEWS)/.folder:
	@mkdir -p $(VIEWS) $(LOGS) $(OBJECTS)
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
# The kit has one set of extraction rules, so both corners get the same
# extraction.
$(VIEWS)/krh_ss.spef: $(BUILD)/6_final.odb flow/views.tcl $(RCX_RULES) $(VIEW_COUNTS) | $(VIEWS)/.folder
	$(call run_view,parasitics,VIEW_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES),views_parasitics)
	@nets=$$(grep -c '^\*D_NET' $@); routed=$(call count_of,routed_nets); \
	  test "$$nets" -ge "$$routed" -a "$$routed" -gt 0 || { echo "views: $@ has $$nets nets for $$routed routed nets"; rm -f $@; exit 1; }; \
	  echo "views: krh_ss.spef has $$nets nets"

$(VIEWS)/krh_ff.spef: $(VIEWS)/krh_ss.spef
	cp $< $@

# TIMING MODELS
VIEW_LIBS_ss := $(SLOW_LIBS)
VIEW_LIBS_ff := $(FAST_LIBS)

$(VIEWS)/krh_%.lib: $(VIEWS)/krh_%.spef $(BUILD)/6_final.odb $(SDC_FILE) flow/views.tcl $(VIEW_COUNTS)
	@test "$(words $(VIEW_LIBS_$*))" -gt 0 || { echo "views: no Liberty files for corner $*"; rm -f $@; exit 1; }
	$(call run_view,timing,VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SPEF=$< VIEW_LIB=$@ VIEW_LIBRARY=krh_$* SDC_FILE=$(SDC_FILE),views_timing_$*)
	@pins=$$(grep -o '^ *pin("[^"]*")' $@ | sort -u | wc -l); ports=$$(( $(call count_of,signal_ports) + $(call count_of,supply_ports) )); \
	  test "$$(grep -c '^ *cell *("$(DESIGN_TOP)")' $@)" -eq 1 -a "$$pins" -eq "$$ports" \
	  || { echo "views: $@ has $$pins pins for $$ports ports, or no cell $(DESIGN_TOP)"; rm -f $@; exit 1; }; \
	  echo "views: krh_$*.lib has $$pins pins"

# CONSTRAINTS
$(VIEWS)/krh.sdc: $(VIEWS)/krh_ss.spef $(BUILD)/6_final.odb $(SDC_FILE) flow/views.tcl
	$(call run_view,sdc,VIEW_LIBS="$(SLOW_LIBS)" VIEW_SPEF=$< SDC_FILE=$(SDC_FILE),views_sdc)
	@for clock in clk ctl_clk; do \
	  grep -q "create_clock -name $$clock " $@ || { echo "views: krh.sdc has no clock $$clock"; rm -f $@; exit 1; }; \
	done; \
	echo "views: krh.sdc has $$(wc -l < $@) lines"
