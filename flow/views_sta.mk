# TIMING MODELS IN A CHIP TIMER
# Each corner's max and min view are read by OpenSTA's own binary, one corner
# a session, as the cell of a one-instance wrapper with the specification's
# driving cell, load and budgets (flow/views_sta.tcl). Every port arc of the
# wrapper is set beside the block's own port timing of make port-slacks
# (flow/views_sta.py): setup from the max view, hold from the min view. An
# arc whose wrapper slack exceeds the block's slack plus the expected
# difference (the clock pins and the data driving cell, both measured) by
# more than 0.01 ps fails, as does an arc timed on one side only, a warning
# of the timer or a line that does not parse.
.PHONY: views-sta views-sta-broken

STA ?= sta
RUN_STA = $(STA) -no_init -no_splash -exit
WRAPPER_LIBS_ss := $(strip $(foreach lib,$(SLOW_LIBS),$(if $(findstring _INVBUF_$(PRIMARY_VT)_SS_,$(lib)),$(lib))))
WRAPPER_LIBS_ff := $(strip $(foreach lib,$(FAST_LIBS),$(if $(findstring _INVBUF_$(PRIMARY_VT)_FF_,$(lib)),$(lib))))
VIEWS_STA_REPORTS := $(foreach corner,ss ff,$(REPORTS)/views_sta_$(corner).txt $(REPORTS)/views_sta_$(corner)_min.txt)

views-sta: $(VIEWS_STA_REPORTS)
	@grep -H "^input \|^output \|^PASS\|^FAIL$$" $^

# Arguments: corner, max view, min view, prefix of the wrapper's netlist and
# arcs, log
run_wrapper = WRAPPER_LIBS="$(WRAPPER_LIBS_$(1))" WRAPPER_MAX_VIEW=$(2) WRAPPER_MIN_VIEW=$(3) WRAPPER_CORNER=$(1) \
	  WRAPPER_NETLIST=$(4).v WRAPPER_ARCS=$(4).txt BLOCK_ARCS=$(REPORTS)/port_arcs_$(1).txt \
	  $(RUN_STA) flow/views_sta.tcl > $(5) 2>&1

# Arguments: check, judged view, corner, prefix of the wrapper's arcs, log,
# report
compare_wrapper = $(PYTHON_EXE) flow/views_sta.py --check $(1) --view $(2) --block $(REPORTS)/port_arcs_$(3).txt \
	  --wrapper $(4).txt --log $(5) --report $(6)

# The report without its lines per arc
report_summary = grep -v "^[^ ]* \(rise\|fall\) " $(1) | head -40

$(OBJECTS)/views_sta_ss.txt $(OBJECTS)/views_sta_ff.txt: $(OBJECTS)/views_sta_%.txt: $(VIEWS)/krh_%.lib \
	  $(VIEWS)/krh_%_min.lib $(REPORTS)/port_arcs_%.txt flow/views_sta.tcl
	@test -n "$(WRAPPER_LIBS_$*)" || { echo "views-sta: no Liberty of the kit with BUFx4 at corner $*"; exit 1; }
	$(call run_wrapper,$*,$(VIEWS)/krh_$*.lib,$(VIEWS)/krh_$*_min.lib,$(OBJECTS)/views_sta_$*,$(LOGS)/views_sta_$*.log) \
	  || { rm -f $@; tail -5 $(LOGS)/views_sta_$*.log; exit 1; }

$(REPORTS)/views_sta_ss.txt $(REPORTS)/views_sta_ff.txt: $(REPORTS)/views_sta_%.txt: $(OBJECTS)/views_sta_%.txt \
	  flow/views_sta.py flow/view_arcs.py
	@$(call compare_wrapper,setup,$(VIEWS)/krh_$*.lib,$*,$(OBJECTS)/views_sta_$*,$(LOGS)/views_sta_$*.log,$@.part) \
	  || { $(call report_summary,$@.part); rm -f $@.part; exit 1; }
	@mv $@.part $@

$(REPORTS)/views_sta_ss_min.txt $(REPORTS)/views_sta_ff_min.txt: $(REPORTS)/views_sta_%_min.txt: $(OBJECTS)/views_sta_%.txt \
	  flow/views_sta.py flow/view_arcs.py
	@$(call compare_wrapper,hold,$(VIEWS)/krh_$*_min.lib,$*,$(OBJECTS)/views_sta_$*,$(LOGS)/views_sta_$*.log,$@.part) \
	  || { $(call report_summary,$@.part); rm -f $@.part; exit 1; }
	@mv $@.part $@

# BROKEN VIEWS
# One copy of the SS max view with the rising setup arc of match_in_valid
# 5 ps smaller, one of the FF min view with the rising clock-to-output of
# match_out_valid 1 ps longer. The wrapper must fail on each, at that port
# and at no other.
BROKEN_STA := $(BUILD)/views_sta_broken

# Arguments: corner, max view, min view, check, judged view, port, edge, amount
define broken_view
$(call run_wrapper,$(1),$(2),$(3),$(BROKEN_STA)/views_sta_$(1),$(BROKEN_STA)/views_sta_$(1).log) \
  || { tail -5 $(BROKEN_STA)/views_sta_$(1).log; exit 1; }
@if $(call compare_wrapper,$(4),$(5),$(1),$(BROKEN_STA)/views_sta_$(1),$(BROKEN_STA)/views_sta_$(1).log,$(BROKEN_STA)/views_sta_$(1)_$(4).txt) \
  > /dev/null 2>&1; then echo "views-sta-broken: the broken $(notdir $(5)) passed"; exit 1; fi
@awk '$$1 == "FAIL" && $$3 == "$(6)" && $$4 == "$(7)" && $$5 == "$(4)" {match($$0, /optimistic by [0-9.]+/); \
  found = substr($$0, RSTART + 14, RLENGTH - 14); if (found - $(8) < 0.01 && $(8) - found < 0.01) seen = 1} \
  END {exit !seen}' $(BROKEN_STA)/views_sta_$(1)_$(4).txt \
  || { echo "views-sta-broken: the broken $(notdir $(5)) failed, but not at $(6) $(7) by $(8) ps"; \
  $(call report_summary,$(BROKEN_STA)/views_sta_$(1)_$(4).txt); exit 1; }
@! awk '$$1 == "FAIL" && NF > 1 && $$3 != "$(6)"' $(BROKEN_STA)/views_sta_$(1)_$(4).txt | grep . \
  || { echo "views-sta-broken: the broken $(notdir $(5)) failed at other ports too"; exit 1; }
@grep "^FAIL " $(BROKEN_STA)/views_sta_$(1)_$(4).txt
endef

views-sta-broken: $(VIEWS_STA_REPORTS)
	@rm -rf $(BROKEN_STA) && mkdir -p $(BROKEN_STA)
	awk '/pin\("match_in_valid"\)/ {port = 1} !done && port && /timing_type : setup_rising;/ {armed = 1} \
	  armed && /values\("/ {match($$0, /"[^"]+"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
	  sub(/"[^"]+"/, "\"" sprintf("%.5f", value - 5.0) "\""); armed = 0; done = 1} {print}' \
	  $(VIEWS)/krh_ss.lib > $(BROKEN_STA)/krh_ss.lib
	awk '/pin\("match_out_valid"\)/ {port = 1} !done && port && /timing_type : rising_edge;/ {armed = 1} \
	  armed && /^ *values\("/ {match($$0, /"[^"]+"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); \
	  line = ""; for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] + 1.0); \
	  sub(/"[^"]+"/, "\"" line "\""); armed = 0; done = 1} {print}' \
	  $(VIEWS)/krh_ff_min.lib > $(BROKEN_STA)/krh_ff_min.lib
	$(call broken_view,ss,$(BROKEN_STA)/krh_ss.lib,$(VIEWS)/krh_ss_min.lib,setup,$(BROKEN_STA)/krh_ss.lib,match_in_valid,rise,5.0)
	$(call broken_view,ff,$(VIEWS)/krh_ff.lib,$(BROKEN_STA)/krh_ff_min.lib,hold,$(BROKEN_STA)/krh_ff_min.lib,match_out_valid,rise,1.0)
	@echo "views-sta-broken: both broken views failed at the changed port only"
