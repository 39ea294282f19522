# ============================================================================
# layout.mk : layout check of the placed block and its planted faults
# ============================================================================

.PHONY: check-layout flow-faults flow-fault-outline

# $(1) is the DEF, $(2) the log and $(3) more settings
layout_check = CBS_PLACED_DEF=$(1) CBS_SYNTH_NETLIST=$(CBS_NETLIST) CBS_VIEWS=$(CBS_VIEWS) CBS_SPARES=$(CBS_SPARES) $(3) \
               openroad -no_splash -exit scripts/check_layout.tcl > $(2) 2>&1

check-layout: $(CBS_BUILD)/placed.def
	@$(call layout_check,$(CBS_BUILD)/placed.def,$(CBS_BUILD)/check_layout.log,) \
	  || { grep -h '^FAIL\|^Error\|^check_layout' $(CBS_BUILD)/check_layout.log; exit 1; }
	@grep -h '^PASS\|^check_layout' $(CBS_BUILD)/check_layout.log
	$(CHECK_OUTLINE_RUN) $(CBS_BUILD)/placed.def

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# The placed checks and the layout check must each fail on their planted
# faults, and name every one of them.
CBS_PLACED_FAULTS = 'has orientation R90' 'is not on a POWER net' 'in_spare.*matches nothing' \
                    'unconstrained endpoint rpt_valid'
CBS_LAYOUT_FAULTS = macro_orientation macro_pins_on_m4_tracks gram_banks keepout_cells pin_sides scan_chains \
                    lane_memories m2_m4_window
CBS_LAYOUT_FAULT_SCRIPT = CBS_LAYOUT_FAULTS=tests/cases/layout/check_layout_faults.tcl

flow-faults: $(CBS_BUILD)/placed.def flow-fault-outline
	@mkdir -p $(CBS_BUILD)/faults
	@! $(CBS_PLACED_RUN) RUN_LOG_NAME_STEM=placed_faults CBS_CONSTRAINTS=constraints/cbs_func.sdc \
	  CBS_PLACED=$(abspath $(CBS_BUILD))/faults/placed CBS_PLACED_FAULTS=tests/cases/layout/placed_faults.tcl \
	  run > $(CBS_BUILD)/faults/placed.log 2>&1
	@for fault in $(CBS_PLACED_FAULTS); do \
	  grep -q "^Placed fault: .*$$fault" $(CBS_BUILD)/faults/placed.log || { echo "placed check missed: $$fault"; exit 1; }; \
	done
	@! $(call layout_check,$(CBS_BUILD)/placed.def,$(CBS_BUILD)/faults/check_layout.log,$(CBS_LAYOUT_FAULT_SCRIPT))
	@for rule in $(CBS_LAYOUT_FAULTS); do \
	  grep -q "^FAIL $$rule " $(CBS_BUILD)/faults/check_layout.log || { echo "layout check missed: $$rule"; exit 1; }; \
	done
	@echo "flow-faults: every planted fault was caught"

# ----------------------------------------------------------------------------
# Planted fault: the other level's outline
# ----------------------------------------------------------------------------
# The level is floorplanned in a folder of its own with the outline of the
# other level (the derivative with the three-lane outline comes to 58.5%),
# and the layout check with the level's own setting must fail its outline
# and utilization rules. The copied netlist and synthesis stamp keep the
# floorplan from synthesizing again. The sub-make's line makes its folder
# itself, because make -n runs that line too.
CBS_FAULT_LEVEL   := $(firstword $(filter-out $(CBS_LEVEL),$(LEVELS)))
CBS_FAULT_OUTLINE := $(shell sed -n 's/^CBS_OUTLINE *:= *//p' levels/$(CBS_FAULT_LEVEL).mk)
CBS_FAULT_BUILD   := $(CBS_BUILD)_fault_outline
CBS_FAULT_RULES   := outline utilization

flow-fault-outline: $(CBS_NETLIST)
	@[ $(words $(CBS_FAULT_OUTLINE)) -eq 2 ] || { echo "flow-fault-outline: no outline in levels/$(CBS_FAULT_LEVEL).mk"; exit 1; }
	@mkdir -p $(CBS_FAULT_BUILD)/synth $(CBS_FAULT_BUILD)/stamps
	@cp -p $(CBS_STAMPS)/synth.sha $(CBS_FAULT_BUILD)/stamps/synth.sha
	@cp -p $(CBS_NETLIST) $(CBS_FAULT_BUILD)/synth/
	@mkdir -p $(CBS_FAULT_BUILD) && \
	  $(MAKE) --no-print-directory LEVEL=$(CBS_LEVEL) CBS_BUILD=$(CBS_FAULT_BUILD) CBS_OUTLINE='$(CBS_FAULT_OUTLINE)' floorplan \
	  > $(CBS_FAULT_BUILD)/make.log 2>&1 || { tail -20 $(CBS_FAULT_BUILD)/make.log; exit 1; }
	@CBS_FLOORPLAN_DB=$(abspath $(CBS_FAULT_BUILD))/orfs/results/asap7/$(CBS_LEVEL)/base/2_floorplan.odb \
	  CBS_FLOORPLAN_DEF=$(CBS_FAULT_BUILD)/floorplan.def \
	  $(PNR) -no_splash -exit tests/cases/layout/floorplan_def.tcl > $(CBS_FAULT_BUILD)/floorplan_def.log 2>&1 \
	  || { tail -20 $(CBS_FAULT_BUILD)/floorplan_def.log; exit 1; }
	@! $(call layout_check,$(CBS_FAULT_BUILD)/floorplan.def,$(CBS_FAULT_BUILD)/check_layout.log,)
	@for rule in $(CBS_FAULT_RULES); do \
	  grep -q "^FAIL $$rule " $(CBS_FAULT_BUILD)/check_layout.log || { echo "layout check missed: $$rule on $(CBS_FAULT_OUTLINE)"; exit 1; }; \
	done
	@grep -h '^FAIL outline \|^FAIL utilization ' $(CBS_FAULT_BUILD)/check_layout.log

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The spare check reads the final layout once there is one, else the placed
# one. Each planted fault must fail its own rule.
CBS_SPARE_CHECKED = $(firstword $(wildcard $(CHECK_DEF)) $(CBS_BUILD)/placed.def)
CBS_SPARE_FAULTS  := count_missing:spare_count ties_used:spare_ties reach_moved:spare_reach \
                     ingress_moved:spare_ingress
spare_check = CBS_SPARE_DEF=$(1) CBS_VIEWS=$(CBS_VIEWS) CBS_SPARE_FAULT=$(2) \
              openroad -no_splash -exit scripts/check_spares.tcl > $(3) 2>&1

.PHONY: check-spares check-spares-bad
check-spares: $(CBS_SPARE_CHECKED)
	@[ "$(CBS_SPARES)" = 1 ] || { echo "check-spares: level $(CBS_LEVEL) has no spare cells"; exit 1; }
	@mkdir -p $(CHECK_BUILD)
	@echo "spare cells of $(CBS_SPARE_CHECKED)"
	@$(call spare_check,$(CBS_SPARE_CHECKED),,$(CHECK_BUILD)/spares.log); status=$$?; \
	grep -h '^spares:\|^PASS\|^FAIL\|^check_spares\|^Error' $(CHECK_BUILD)/spares.log; \
	[ $$status -eq 0 ] && grep -q '^check_spares: all rules passed' $(CHECK_BUILD)/spares.log

check-spares-bad: $(CBS_BUILD)/placed.def
	@mkdir -p $(CHECK_CASES)
	@for entry in $(CBS_SPARE_FAULTS); do \
	  fault=$${entry%%:*}; rule=$${entry##*:}; log=$(CHECK_CASES)/spares_$$fault.log; \
	  if $(call spare_check,$(CBS_BUILD)/placed.def,tests/cases/spares/$$fault.tcl,$$log); then \
	    echo "check-spares-bad: the check passed with fault $$fault"; exit 1; fi; \
	  grep -h "^FAIL $$rule " $$log || { echo "check-spares-bad: fault $$fault did not fail $$rule"; tail -5 $$log; exit 1; }; \
	done
	@! $(call layout_check,$(CBS_BUILD)/placed.def,$(CHECK_CASES)/spares_scan_enable.log,CBS_LAYOUT_FAULTS=tests/cases/spares/scan_spare_enable.tcl)
	@grep -h "^FAIL scan_spares " $(CHECK_CASES)/spares_scan_enable.log \
	  || { echo "check-spares-bad: the layout check missed a spare flip-flop on scan_en"; exit 1; }
	@echo "check-spares-bad: every planted fault was caught"
