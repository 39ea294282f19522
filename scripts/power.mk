# ============================================================================
# power.mk : power split of a level's sign-off
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The top Makefile sets the level; a wrapper may point at another sign-off
$(foreach name,CBS_LEVEL CBS_BUILD CBS_TOP CBS_CONFIG SIGNOFF_OUT FLOW_HOME,\
  $(if $(strip $($(name))),,$(error $(name) is not set: the top Makefile sets it from the level setting)))
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/$(CBS_LEVEL)
POWER_NETLIST ?= $(CBS_BUILD)/final/$(CBS_TOP).v
POWER_REPORTS ?= $(CBS_BUILD)/reports
POWER_CASES    = $(POWER_REPORTS)/power_split_bad

# Standard cells at SS, the corner of the power check. The macro views are
# the sign-off's own copies in its power folder.
POWER_NLDM     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS     = $(foreach vt,RVT LVT SLVT,$(POWER_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(POWER_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(POWER_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(POWER_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(POWER_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
POWER_SPLIT    = python3 scripts/power_split.py $(POWER_SIGNOFF) $(POWER_NETLIST) \
                   --config $(CBS_CONFIG) --liberty $(POWER_LIBS)

.PHONY: power-split power-split-bad

# ----------------------------------------------------------------------------
# Split of the level
# ----------------------------------------------------------------------------
power-split:
	@mkdir -p $(POWER_REPORTS)
	@$(POWER_SPLIT) --text $(POWER_REPORTS)/power_split.txt --csv $(POWER_REPORTS)/power_split.csv \
	  > $(POWER_REPORTS)/power_split.log 2>&1; status=$$?; \
	cat $(POWER_REPORTS)/power_split.log; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Damaged copies of the level's own table, activity and report. Each run
# must fail with its own message.
define power_expect
	@$(POWER_SPLIT) $(1) > $(POWER_CASES)/$(2).log 2>&1; status=$$?; \
	grep '^FAIL' $(POWER_CASES)/$(2).log; \
	if [ $$status -ne 0 ] && grep -Eq '^FAIL .*$(3)' $(POWER_CASES)/$(2).log; then \
	  echo "$(2): rejected (exit $$status)"; \
	else \
	  echo "$(2): the split did not fail with '$(3)'"; exit 1; \
	fi
endef

power-split-bad:
	@rm -rf $(POWER_CASES) && mkdir -p $(POWER_CASES)
	@cut -f1-3,5- $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_CASES)/no_switching.tsv
	@awk -F'\t' -v OFS='\t' 'NR == 1000 { $$5 = "0.0.1" } 1' $(POWER_SIGNOFF)/power/instances.tsv \
	  > $(POWER_CASES)/bad_number.tsv
	@awk 'NR == 10 { print "set ::so::activity(clk) 2.2e9" } 1' $(POWER_SIGNOFF)/activity/activity.tcl \
	  > $(POWER_CASES)/bad_activity.tcl
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["power_mw"] *= 1.002; json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_SIGNOFF)/report.json $(POWER_CASES)/high_total.json
	$(call power_expect,--table $(POWER_CASES)/no_switching.tsv,no_switching,has no column switching_w)
	$(call power_expect,--table $(POWER_CASES)/bad_number.tsv,bad_number,unparsed line 1000 of)
	$(call power_expect,--activity $(POWER_CASES)/bad_activity.tcl,bad_activity,unparsed line 10 of)
	$(call power_expect,--report $(POWER_CASES)/high_total.json,high_total,totals: split)

# ----------------------------------------------------------------------------
# Clock gates of the synthesized netlist
# ----------------------------------------------------------------------------
# Gated flip-flops by unit and inferred gates by group size
.PHONY: clock-gates clock-gates-bad
clock-gates: $(CBS_NETLIST)
	@mkdir -p $(POWER_REPORTS)
	@python3 scripts/clock_gates.py $(CBS_NETLIST) --prefix '$(CBS_PREFIX)' | tee $(POWER_REPORTS)/clock_gates.txt

clock-gates-bad:
	@mkdir -p $(POWER_CASES)
	@if python3 scripts/clock_gates.py tests/cases/clock_gates_open_clock.v > $(POWER_CASES)/open_clock.log 2>&1; then \
	  echo "clock-gates-bad: a flip-flop without a clock was counted"; exit 1; fi
	@grep -q '^FAIL cannot run: flip-flop .* has no CLK pin' $(POWER_CASES)/open_clock.log \
	  || { echo "clock-gates-bad: the count failed for another reason"; cat $(POWER_CASES)/open_clock.log; exit 1; }
	@echo "clock-gates-bad: a flip-flop without a clock is rejected"
