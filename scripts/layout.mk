# ============================================================================
# layout.mk : layout check of the placed block and its planted faults
# ============================================================================

.PHONY: check-layout flow-faults

# $(1) is the DEF, $(2) the log and $(3) more settings
layout_check = CBS_PLACED_DEF=$(1) CBS_SYNTH_NETLIST=$(CBS_NETLIST) CBS_VIEWS=$(CBS_VIEWS) $(3) \
               openroad -no_splash -exit scripts/check_layout.tcl > $(2) 2>&1

check-layout: $(CBS_BUILD)/placed.def
	@$(call layout_check,$(CBS_BUILD)/placed.def,$(CBS_BUILD)/check_layout.log,) \
	  || { grep -h '^FAIL\|^Error\|^check_layout' $(CBS_BUILD)/check_layout.log; exit 1; }
	@grep -h '^PASS\|^check_layout' $(CBS_BUILD)/check_layout.log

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

flow-faults: $(CBS_BUILD)/placed.def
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
