# ============================================================================
# power_estimate.mk : power estimate of the placed block on the workload
# ============================================================================
# The placed netlist runs the locked bench's sustained workload, and the
# layout tool takes its activity onto the placed database with estimated
# wires (flow/power_estimate.tcl). The sign-off's power check runs on the
# routed block only; this estimate lets each clock gating trial be judged
# at placement. Included by the top Makefile after flow/flow.mk.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
POWER_DIR       := $(CBS_BUILD)/power_estimate
POWER_ESTIMATE_NETLIST   := $(CBS_BUILD)/placed.v
# The placed database, or the placed DEF where the database is gone
POWER_LAYOUT     = $(or $(wildcard $(ORFS_RESULTS)/3_place.odb),$(CBS_BUILD)/placed.def)
POWER_ACTIVITY  ?= $(POWER_DIR)/activity.saif
POWER_REPORT    ?= $(POWER_DIR)
# The makefile that the bad-input run calls again
POWER_MAKEFILE  ?= $(firstword $(MAKEFILE_LIST))

# Bench files and defines of the level, from its design description
power_design     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("bench", {}).get(sys.argv[2], [])))' \
                     $(CBS_DESIGN) $(1) 2>/dev/null)
POWER_BENCH     := $(call power_design,files)
POWER_DEFINES   := $(call power_design,defines)
POWER_TEST      := +test=workload
# Activity window in ns, or empty for the whole run. The netlist runs about
# 8 minutes a microsecond with the trace open (3 before it), so the whole
# workload (30.8 us) took over 30 minutes. The window takes 1.5 us (1,687
# cycles) of steady traffic, after the tables are loaded and the first
# results leave (about 1.6 us in).
POWER_WINDOW_NS ?= 2000 3500
POWER_MODELS    := $(filter-out %_stub.v,$(wildcard views/*.v))

# Least share of the design's pins that the activity file must annotate, in %
POWER_ANNOTATED_MIN := 95

# Fixed power of the macros, in mW: 1.5 for each SRAM and 0.3 for the
# monitor, as the requirements give for IR analysis. It is added in the
# summary, never in the libraries.
POWER_SRAM_FIXED_MW    := 1.5
POWER_MONITOR_FIXED_MW := 0.3

include tools/power_estimate.mk

.PHONY: power-estimate power-estimate-bad

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
$(POWER_DIR)/files.f: $(POWER_DIR)/netlist.v $(POWER_BENCH) $(POWER_MODELS)
	@test -n "$(POWER_BENCH)" || { echo "power estimate: FAIL, $(CBS_DESIGN) lists no bench files"; exit 1; }
	@mkdir -p $(POWER_DIR)/cells
	@python3 scripts/cell_models.py $(POWER_ESTIMATE_NETLIST) --top $(CBS_TOP) --work $(POWER_DIR)/cells \
	  --output $(POWER_DIR)/cells/cells.f
	@{ echo $(POWER_BENCH) $(POWER_DIR)/power_bench.sv $(POWER_MODELS) $(POWER_DIR)/netlist.v $(POWER_DIR)/delayed_flops.v; \
	   cat $(POWER_DIR)/cells/cells.f; } | tr ' ' '\n' | grep -v '^$$' > $@

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# $(1) is the activity file and $(2) the report folder
define power_estimate_run
	@mkdir -p $(2)
	@rm -f $(2)/summary.txt
	@test -s $(1) || { echo "power estimate: FAIL, no activity file $(1)"; exit 1; }
	@test -s $(POWER_LAYOUT) || { echo "power estimate: FAIL, no placed layout $(POWER_LAYOUT)"; exit 1; }
	@echo "power estimate: $(POWER_LAYOUT) with $(1), $(2)/power.log"
	@start=$$(date +%s); \
	$(ORFS) NUM_CORES=$(POWER_THREADS) RUN_SCRIPT=$(CBS_ROOT)/flow/power_estimate.tcl RUN_LOG_NAME_STEM=power_estimate \
	  CBS_POWER_LAYOUT=$(abspath $(POWER_LAYOUT)) CBS_POWER_ACTIVITY=$(abspath $(1)) CBS_POWER_SCOPE=$(POWER_SCOPE) \
	  CBS_POWER_OUT=$(abspath $(2)) CBS_POWER_SRAM_FIXED_MW=$(POWER_SRAM_FIXED_MW) \
	  CBS_POWER_MONITOR_FIXED_MW=$(POWER_MONITOR_FIXED_MW) CBS_PERIOD=$(CBS_PERIOD) \
	  run > $(2)/power.log 2>&1; status=$$?; \
	echo "power estimate: power $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -h '^Power estimate' $(2)/power.log; \
	[ $$status -eq 0 ] || { grep -h 'ERROR\|Error' $(2)/power.log | head -5; \
	  echo "power estimate: FAIL, the power session failed, see $(2)/power.log"; exit 1; }
	@test -s $(2)/summary.txt || { echo "power estimate: FAIL, no summary written"; exit 1; }
	@for name in annotated_pct mw sequential_mw combinational_mw clock_mw clock_net_mw macro_mw macro_fixed_mw cell_mw; do \
	  grep -q "^FIGURE power_estimate_$$name  *[0-9]" $(2)/summary.txt \
	    || { echo "power estimate: FAIL, summary has no figure power_estimate_$$name"; exit 1; }; \
	done
	@test $$(wc -l < $(2)/instances.tsv) -gt 1 || { echo "power estimate: FAIL, no instance table"; exit 1; }
	@cat $(2)/summary.txt
	@awk -v least=$(POWER_ANNOTATED_MIN) '$$2 == "power_estimate_annotated_pct" { found = 1; share = $$3 } \
	  END { if (!found) exit 1; \
	        if (share < least) { printf "power estimate: FAIL, the activity annotates %s%% of the pins, below %s%%\n", share, least; exit 1 } \
	        printf "power estimate: PASS, the activity annotates %s%% of the pins (at least %s%%)\n", share, least }' \
	  $(2)/summary.txt
endef

power-estimate: $(POWER_ACTIVITY)
	$(call power_estimate_run,$(POWER_ACTIVITY),$(POWER_REPORT))

# The estimate must fail on an activity file whose scope is not the
# design's, so that it annotates nothing
power-estimate-bad: $(POWER_DIR)/activity.saif
	@mkdir -p $(POWER_DIR)/bad
	@sed '0,/(INSTANCE dut$$/s//(INSTANCE dut_elsewhere/' $< > $(POWER_DIR)/bad/activity.saif
	@grep -q '(INSTANCE dut_elsewhere$$' $(POWER_DIR)/bad/activity.saif \
	  || { echo "power-estimate-bad: the scope was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(POWER_MAKEFILE) power-estimate POWER_ACTIVITY=$(POWER_DIR)/bad/activity.saif \
	     POWER_REPORT=$(POWER_DIR)/bad > $(POWER_DIR)/bad/make.log 2>&1; then \
	  echo "power-estimate-bad: the estimate passed an activity file of another scope"; exit 1; fi
	@grep -h 'FAIL' $(POWER_DIR)/bad/make.log
	@grep -q 'FAIL, the activity annotates' $(POWER_DIR)/bad/make.log \
	  || { echo "power-estimate-bad: the estimate failed without measuring the annotation"; exit 1; }
	@echo "power-estimate-bad: an activity file of another scope is rejected"
