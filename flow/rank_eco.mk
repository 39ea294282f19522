# ============================================================================
# rank_eco.mk : patch and ECO stages of an ECO level
# ============================================================================
# Included by flow/flow.mk in place of the floorplan to ECO stages when the
# level setting names a start level (CBS_ECO_BASE), after flow/eco_source.mk,
# which makes the patched copy of the sources. The start level's final
# database is rebuilt by its own make call, with its released settings.

CBS_ECO_START        := build/$(CBS_ECO_BASE)
CBS_ECO_START_ODB    := $(CBS_ECO_START)/orfs/results/asap7/$(CBS_ECO_BASE)/base/6_final.odb
CBS_ECO_START_DEF    := $(CBS_ECO_START)/final/$(CBS_TOP).def
CBS_ECO_START_SYNTH  := $(CBS_ECO_START)/synth/$(CBS_TOP).v
CBS_ECO_WORK         := $(CBS_BUILD)/eco
CBS_EARLY            := $(CBS_NETLIST)
CBS_EQUIV_NETLIST    := $(CBS_NETLIST)

.PHONY: eco-start eco-patch

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
# Settings given on the command line are not passed on to the start level,
# which is built with its own
eco-start:
	@env -u MAKEFLAGS $(MAKE) --no-print-directory LEVEL=$(CBS_ECO_BASE) final

$(CBS_ECO_START_ODB) $(CBS_ECO_START_DEF): eco-start

# ----------------------------------------------------------------------------
# Patch: new logic, placement, clock, scan and routing
# ----------------------------------------------------------------------------
CBS_ECO_RUN = $(ORFS) CBS_ECO_PATCH=$(abspath $(CBS_ECO_WORK))/patch.tcl \
              CBS_ECO_NEW=$(abspath $(CBS_ECO_WORK))/new_cells.txt CBS_ECO_NETS=$(abspath $(CBS_ECO_WORK))/changed_nets.txt \
              CBS_ECO_REMOVED=$(abspath $(CBS_ECO_WORK))/removed_cells.txt \
              CBS_ECO_NETLIST=$(abspath $(CBS_ECO_WORK))/patched.v

# The endpoints whose function differs come from the equivalence check of
# the two synthesized netlists (tools/tools.mk)
CBS_ECO_POINTS := $(CBS_BUILD)/eco_diff/points.txt

# The patch (tools/tools.mk) proves each net it takes from the start block
CBS_ECO_PATCH_FILE := $(CBS_BUILD)/eco_patch.tcl

$(CBS_STAMPS)/patch.sha: $(CBS_ECO_PATCH_FILE) eco-start FORCE
	$(call content_stamp,$(CBS_ECO_PATCH_FILE) $(CBS_NETLIST) $(CBS_ECO_START_ODB) scripts/eco_screen.py flow/rank_eco.tcl flow/rank_eco_procs.tcl flow/config.mk tools/tools.mk,$(CBS_THREADS))

$(ORFS_RESULTS)/5_3_patch.odb: $(CBS_STAMPS)/patch.sha
	@rm -rf $(CBS_ECO_WORK) && mkdir -p $(CBS_ECO_WORK) $(ORFS_RESULTS)
	@cp $(CBS_ECO_PATCH_FILE) $(CBS_ECO_WORK)/patch.tcl
	@cp $(CBS_ECO_START_ODB) $(ORFS_RESULTS)/5_0_start.odb
	@cp $(dir $(CBS_ECO_START_ODB))/*.sdc $(ORFS_RESULTS)/
	@echo "eco patch: $(CBS_ECO_WORK)/patch_step.log"
	@$(CBS_ECO_RUN) RUN_SCRIPT=$(CBS_ROOT)/flow/rank_eco.tcl RUN_LOG_NAME_STEM=5_3_patch CBS_ECO_STEP=patch CBS_ECO_INPUT=5_0_start.odb \
	  CBS_ECO_OUTPUT=5_3_patch.odb run > $(CBS_ECO_WORK)/patch_step.log 2>&1 \
	  || { tail -30 $(CBS_ECO_WORK)/patch_step.log; exit 1; }
	@grep -h '^ECO' $(CBS_ECO_WORK)/patch_step.log | grep -v '^ECO scan:'
	@python3 scripts/eco_screen.py $(CBS_NETLIST) $(CBS_ECO_WORK)/patched.v --lef $(CBS_LEFS) \
	  --lib $(filter-out %margin_monitor_ss.lib,$(CBS_LIBS)) > $(CBS_ECO_WORK)/screen.log \
	  || { cat $(CBS_ECO_WORK)/screen.log; exit 1; }
	@grep -v '^eco_screen:   ' $(CBS_ECO_WORK)/screen.log

eco-patch: $(ORFS_RESULTS)/5_3_patch.odb

# ----------------------------------------------------------------------------
# Repair on the sign-off extraction, mode func and then mode shift
# ----------------------------------------------------------------------------
# The extraction reads the configuration's corners and files; its frozen
# table, which follows the patch step, does not count.
CBS_ECO_MODES := func shift

$(CBS_STAMPS)/eco.sha: $(ORFS_RESULTS)/5_3_patch.odb FORCE
	$(call content_stamp,$(ORFS_RESULTS)/5_3_patch.odb flow/rank_eco_repair.tcl flow/rank_eco_procs.tcl $(CBS_SDC) $(CBS_DESIGN) signoff/$(CBS_LEVEL).limits.toml,$(CBS_THREADS) $(CBS_ECO_MODES))

$(ORFS_RESULTS)/5_route.odb: $(CBS_STAMPS)/eco.sha
	@rm -rf $(CBS_ECO_WORK)/func $(CBS_ECO_WORK)/shift
	@input=5_3_patch.odb; extracted=; \
	for mode in $(CBS_ECO_MODES); do \
	  folder=$(CBS_ECO_WORK)/$$mode; mkdir -p $$folder; \
	  if [ "$$extracted" != "$$input" ]; then \
	    $(CBS_ECO_RUN) RUN_SCRIPT=$(CBS_ROOT)/flow/rank_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_def_$$mode CBS_ECO_STEP=def CBS_ECO_INPUT=$$input \
	      CBS_ECO_DEF=$(abspath $(CBS_ECO_WORK))/$$mode/$(CBS_TOP).def run > $$folder/def.log 2>&1 || { tail -20 $$folder/def.log; exit 1; }; \
	    signoff run $(CONFIG) --only parasitics -D layout=$$folder --out $$folder/signoff \
	      > $$folder/extraction.log 2>&1 || { tail -20 $$folder/extraction.log; exit 1; }; \
	    spef=$(abspath $(CBS_ECO_WORK))/$$mode/signoff/parasitics; extracted=$$input; \
	  fi; \
	  $(CBS_ECO_RUN) RUN_SCRIPT=$(CBS_ROOT)/flow/rank_eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_$$mode CBS_ECO_INPUT=$$input \
	    CBS_ECO_OUTPUT=5_4_eco_$$mode.odb CBS_ECO_SDC=constraints/cbs_$$mode.sdc \
	    CBS_ECO_SPEF_SS=$$spef/SS.spef CBS_ECO_SPEF_FF=$$spef/FF.spef \
	    run > $(CBS_ECO_WORK)/eco_$$mode.log 2>&1 || { tail -30 $(CBS_ECO_WORK)/eco_$$mode.log; exit 1; }; \
	  grep -h '^ECO' $(CBS_ECO_WORK)/eco_$$mode.log | grep -v '^ECO change' | sed "s/^ECO/ECO $$mode/"; \
	  grep -q '^ECO edits: 0 ' $(CBS_ECO_WORK)/eco_$$mode.log || input=5_4_eco_$$mode.odb; \
	done; \
	cp $(ORFS_RESULTS)/$$input $(ORFS_RESULTS)/5_route.odb
	@cp $(ORFS_RESULTS)/5_1_grt.sdc $(ORFS_RESULTS)/5_route.sdc

# ----------------------------------------------------------------------------
# Checks on the ECO's layout
# ----------------------------------------------------------------------------
# The layout check and the own checks read the final DEF of the ECO where
# the other levels read their placed DEF.
$(CBS_BUILD)/placed.def: $(CBS_BUILD)/final/$(CBS_TOP).def
	@cp $< $@

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The patch application on a clean copy, the lock, design and bench checks of
# the revision, the equivalence proof of its synthesized netlist to its RTL
# and the early sign-off on that netlist. The layout steps need the start
# level's database and run outside CI.
.PHONY: eco-front eco-ci
eco-front: eco-source
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/$(CBS_LEVEL)_front

eco-ci: eco-source eco-front equiv signoff-early

# The frozen table's exceptions follow the patch step's lists
.PHONY: eco-frozen
eco-frozen: $(ORFS_RESULTS)/5_3_patch.odb
	python3 scripts/eco_frozen.py $(CBS_CONFIG) --new $(CBS_ECO_WORK)/new_cells.txt --removed $(CBS_ECO_WORK)/removed_cells.txt
