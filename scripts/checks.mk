# ============================================================================
# checks.mk : the project's own sign-off checks
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The top Makefile sets the inputs from the level setting
$(foreach name,CHECK_BUILD CHECK_SYNTH CHECK_PLACED CHECK_DEF CHECK_NETLIST CHECK_SIGNOFF,\
  $(if $(strip $($(name))),,$(error $(name) is not set: the top Makefile sets it from the level setting)))
CHECK_SPEF_SLOW  ?= $(firstword $(wildcard $(addprefix $(CHECK_SIGNOFF)/parasitics/,SS.spef WC.spef slow.spef)))
CHECK_SPEF_FAST  ?= $(firstword $(wildcard $(addprefix $(CHECK_SIGNOFF)/parasitics/,FF.spef BC.spef fast.spef)))
CHECK_SLVT_INPUT ?= $(firstword $(wildcard $(CHECK_DEF) $(CHECK_PLACED)) $(CHECK_SYNTH))

CHECK_KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
CHECK_MACRO_MODELS = views/margin_monitor_stim_pkg.sv views/margin_monitor.v views/fakeram7_64x256.v \
                     $(CHECK_KIT_VERILOG)/fakeram_256x64.v $(CHECK_KIT_VERILOG)/fakeram7_256x32.v
CHECK_GATE_MODELS = $(CHECK_KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(CHECK_KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
CHECK_CASES = $(CHECK_BUILD)/cases

# Testbench defines of the level, from its design description
CHECK_DEFINES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["defines"]))' $(CBS_DESIGN))

.PHONY: check-own check-spread check-ir check-slvt check-outline check-scan
.PHONY: check-cases check-spread-bad check-ir-bad check-slvt-bad check-outline-bad check-scan-bad

check-own: check-spread check-ir check-slvt check-outline check-scan check-fourstate check-latency \
           $(if $(filter 1,$(CBS_SPARES)),check-spares) $(if $(filter 1,$(CBS_SPARE_LIST)),spare-list-bad) \
           $(if $(filter scale_eco,$(CBS_ECO_FLOW)),gds-xor gds-xor-bad metal-cases)

# ----------------------------------------------------------------------------
# Bad-input runs
# ----------------------------------------------------------------------------
# Each runs a check on its bad input and succeeds only when the check fails
# on a measured figure, not because it could not run.
define expect_fail
	@mkdir -p $(CHECK_CASES)
	@$(1) > $(CHECK_CASES)/$(2).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL|ESTIMATE)' $(CHECK_CASES)/$(2).log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL ' $(CHECK_CASES)/$(2).log \
	   && ! grep -q '^FAIL cannot run' $(CHECK_CASES)/$(2).log; then \
	  echo "$(2): bad input rejected (exit $$status)"; \
	else \
	  echo "$(2): the check did not fail on its bad input"; exit 1; \
	fi
endef

check-cases: check-spread-bad check-ir-bad check-slvt-bad check-outline-bad check-scan-bad \
             check-fourstate-bad check-latency-bad

# ----------------------------------------------------------------------------
# Monitor arrival spread
# ----------------------------------------------------------------------------
# The routed design is measured with the sign-off parasitics. Before there is
# one, the placed design is measured with estimated parasitics.
check-spread:
	@mkdir -p $(CHECK_BUILD)
	@if [ -f $(CHECK_DEF) ]; then \
	  echo "routed design $(CHECK_DEF)"; \
	  CHECK_DEF=$(CHECK_DEF) CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) \
	    openroad -no_init -exit scripts/monitor_spread.tcl > $(CHECK_BUILD)/spread.log 2>&1; \
	else \
	  echo "no routed design, placed design $(CHECK_PLACED)"; \
	  CHECK_DEF=$(CHECK_PLACED) openroad -no_init -exit scripts/monitor_spread.tcl > $(CHECK_BUILD)/spread.log 2>&1; \
	fi; status=$$?; \
	grep -E '^(monitor|slow|fast|FIGURE|PASS|FAIL|ESTIMATE|parasitics)' $(CHECK_BUILD)/spread.log; \
	grep -q '^PASS' $(CHECK_BUILD)/spread.log && [ $$status -eq 0 ]

$(CHECK_CASES)/spread_small.def: tests/cases/checks_spread_small.tcl
	@mkdir -p $(CHECK_CASES)
	CHECK_OUT=$(CHECK_CASES) openroad -no_init -exit $< > $(CHECK_CASES)/spread_small.log 2>&1

$(CHECK_CASES)/spread_far.def: tests/cases/checks_spread_far_flop.tcl $(CHECK_CASES)/spread_small.def
	CHECK_DEF=$(CHECK_CASES)/spread_small.def CHECK_OUT=$(CHECK_CASES) \
	  openroad -no_init -exit $< > $(CHECK_CASES)/spread_far.log 2>&1

check-spread-small: $(CHECK_CASES)/spread_small.def
	CHECK_DEF=$< openroad -no_init -exit scripts/monitor_spread.tcl 2>&1 | grep -E '^(FIGURE|PASS|FAIL|ESTIMATE)'

check-spread-bad: $(CHECK_CASES)/spread_far.def
	$(call expect_fail,CHECK_DEF=$< openroad -no_init -exit scripts/monitor_spread.tcl,spread_far)

# ----------------------------------------------------------------------------
# Monitor IR drop
# ----------------------------------------------------------------------------
# The IR analysis runs at the corner of [power] in the level's sign-off
# configuration (SS), so the drop is taken against that corner's supply
check-ir:
	python3 scripts/monitor_ir.py --liberty views/margin_monitor_ss.lib \
	  $(CHECK_SIGNOFF)/ir/VDD.voltage.csv $(CHECK_SIGNOFF)/ir/VSS.voltage.csv

# The cases name the monitor without the prefix, which is added here
check-ir-bad:
	@mkdir -p $(CHECK_CASES)
	@for rail in monitor_drop_VDD nominal_VSS; do \
	  sed 's/^u_margin_monitor,/$(CBS_PREFIX)u_margin_monitor,/' tests/cases/checks_ir_$$rail.voltage.csv \
	    > $(CHECK_CASES)/ir_$$rail.voltage.csv; \
	done
	$(call expect_fail,python3 scripts/monitor_ir.py $(CHECK_CASES)/ir_monitor_drop_VDD.voltage.csv \
	  $(CHECK_CASES)/ir_nominal_VSS.voltage.csv,ir_monitor_drop)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
check-slvt:
	python3 scripts/slvt_share.py $(CHECK_SLVT_INPUT)

check-slvt-bad:
	@mkdir -p $(CHECK_CASES)
	@python3 tests/cases/checks_slvt_heavy.py --top $(CBS_TOP) $(CHECK_CASES)/slvt_heavy.v
	$(call expect_fail,python3 scripts/slvt_share.py $(CHECK_CASES)/slvt_heavy.v,slvt_heavy)

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
CHECK_OUTLINE_RUN = python3 scripts/outline.py --lef views/margin_monitor.lef
CHECK_OUTLINE_DEF ?= $(CHECK_PLACED)

check-outline:
	$(CHECK_OUTLINE_RUN) $(CHECK_OUTLINE_DEF)

check-outline-bad:
	@mkdir -p $(CHECK_CASES)
	@python3 tests/cases/checks_outline_square.py $(CHECK_CASES)/outline_square.def
	$(call expect_fail,$(CHECK_OUTLINE_RUN) $(CHECK_CASES)/outline_square.def,outline_square)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
check-scan:
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --work $(CHECK_BUILD)/scan \
	  $(addprefix --model ,$(filter-out views/margin_monitor_stim_pkg.sv views/margin_monitor.v,$(CHECK_MACRO_MODELS)) \
	  views/margin_monitor_stub.v)

check-scan-bad:
	@mkdir -p $(CHECK_CASES)
	@python3 tests/cases/checks_scan_netlist.py --top $(CBS_TOP) --fault open_enable $(CHECK_CASES)/scan_open_enable.v
	@python3 tests/cases/checks_scan_netlist.py --top $(CBS_TOP) --fault sync_end $(CHECK_CASES)/scan_sync_end.v
	@python3 tests/cases/checks_scan_netlist.py --top $(CBS_TOP) --fault falling_edge $(CHECK_CASES)/scan_falling_edge.v
	$(call expect_fail,python3 scripts/scan_chains.py $(CHECK_CASES)/scan_open_enable.v \
	  --work $(CHECK_CASES)/scan_open_enable,scan_open_enable)
	$(call expect_fail,python3 scripts/scan_chains.py $(CHECK_CASES)/scan_sync_end.v \
	  --work $(CHECK_CASES)/scan_sync_end,scan_sync_end)
	$(call expect_fail,python3 scripts/scan_chains.py $(CHECK_CASES)/scan_falling_edge.v \
	  --work $(CHECK_CASES)/scan_falling_edge,scan_falling_edge)

# ----------------------------------------------------------------------------
# Simulation file lists
# ----------------------------------------------------------------------------
# $(1) is the RTL folder and $(2) the list to write.
define rtl_list
	@mkdir -p $(dir $(2))
	@{ echo $(1)/cbs_pkg.sv; ls $(1)/*.sv | grep -v '/cbs_pkg.sv$$'; \
	   echo $(CHECK_MACRO_MODELS) $(CHECK_GATE_MODELS) scripts/checks_tb.sv; } | tr ' ' '\n' > $(2)
endef

# $(1) is a patch from tests/cases and $(2) the folder for the patched RTL.
define patched_rtl
	@rm -rf $(2) && mkdir -p $(2)
	@cp -r rtl $(2)/rtl
	@patch -s -p1 -d $(2) < $(1)
endef

# An ECO level's RTL is its patched copy
CHECK_RTL_DIR ?= rtl

$(CHECK_BUILD)/rtl.f: $(wildcard $(CHECK_RTL_DIR)/*.sv) scripts/checks_tb.sv
	$(call rtl_list,$(CHECK_RTL_DIR),$@)

$(CHECK_BUILD)/netlist.f: $(CHECK_SYNTH) scripts/checks_tb.sv
	@mkdir -p $(CHECK_BUILD)/netlist_models
	@python3 scripts/cell_models.py $(CHECK_SYNTH) --work $(CHECK_BUILD)/netlist_models \
	  --output $(CHECK_BUILD)/netlist_models/cells.f
	@{ echo $(CHECK_MACRO_MODELS) $(CHECK_SYNTH); cat $(CHECK_BUILD)/netlist_models/cells.f; \
	   echo scripts/checks_tb.sv; } | tr ' ' '\n' > $@

$(CHECK_CASES)/fourstate_unreset/rtl.f: tests/cases/checks_fourstate_unreset.patch $(wildcard rtl/*.sv)
	$(call patched_rtl,$<,$(CHECK_CASES)/fourstate_unreset)
	$(call rtl_list,$(CHECK_CASES)/fourstate_unreset/rtl,$@)

$(CHECK_CASES)/latency_extra_stage/rtl.f: tests/cases/checks_latency_extra_stage.patch $(wildcard rtl/*.sv)
	$(call patched_rtl,$<,$(CHECK_CASES)/latency_extra_stage)
	$(call rtl_list,$(CHECK_CASES)/latency_extra_stage/rtl,$@)

# A spare flip-flop in a chain must fail the check, which lists the spare
# flip-flops outside the chains
.PHONY: check-scan-spares-bad
check-scan-spares-bad:
	@mkdir -p $(CHECK_CASES)
	@python3 tests/cases/checks_scan_netlist.py --top $(CBS_TOP) --fault spare_chained $(CHECK_CASES)/scan_spare_chained.v
	$(call expect_fail,python3 scripts/scan_chains.py $(CHECK_CASES)/scan_spare_chained.v \
	  --work $(CHECK_CASES)/scan_spare_chained,scan_spare_chained)
	@grep -q '^FAIL .*spare flops are in a chain' $(CHECK_CASES)/scan_spare_chained.log \
	  || { echo "check-scan-spares-bad: the check failed for another reason"; exit 1; }
