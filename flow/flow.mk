# ============================================================================
# flow.mk : floorplan to GDS of one level, with content stamps
# ============================================================================
# Included by the top Makefile ahead of tools/tools.mk, from the repository
# root, with the level setting (levels/LEVEL.mk) read and exported. A step
# runs again only when the content of its inputs changes: it depends on a
# stamp that holds a hash of those inputs and is rewritten only when the
# hash changes.

CBS_ROOT     := $(abspath .)
$(foreach name,CBS_LEVEL CBS_TOP CBS_LANES CBS_BUILD CBS_CONFIG CBS_DESIGN CBS_RTL CBS_PICTURE CBS_RAM_LEAD \
  CBS_PERIOD CBS_SYNTH_PERIOD CBS_SCAN_OUT_BOUND CBS_PLACE_REPAIR CBS_PORT_SIZING,\
  $(if $(strip $($(name))),,$(error $(name) is not set: the level setting levels/LEVEL.mk gives it)))
ifneq ($(words $(CBS_OUTLINE)),2)
$(error CBS_OUTLINE is '$(CBS_OUTLINE)': the level setting must give the outline as W H in um)
endif
CBS_VIEWS    ?= $(CBS_ROOT)/views
CBS_THREADS  ?= 8
CBS_STAMPS   := $(CBS_BUILD)/stamps
CBS_NETLIST  := $(CBS_BUILD)/synth/$(CBS_TOP).v
CBS_SDC      := $(sort $(wildcard constraints/*.sdc))

# Spare cells, placed after global placement where the level asks for them
# (CBS_SPARES). Off, the step adds no file to any stamp and no setting to
# the layout flow.
ifeq ($(CBS_SPARES),1)
CBS_SPARE_FILES := flow/spares.tcl flow/spare_mix.tcl flow/spares_cts.tcl
CBS_SPARE_HOOKS := POST_GLOBAL_PLACE_TCL=$(abspath flow/spares.tcl) POST_CTS_TCL=$(abspath flow/spares_cts.tcl)
endif

.PHONY: FORCE
FORCE:

# $(1): files whose content counts, $(2): settings that count
define content_stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# OpenROAD-flow-scripts
# ----------------------------------------------------------------------------
ORFS_WORK    := $(abspath $(CBS_BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(CBS_LEVEL)/base
ORFS_LOGS    := $(ORFS_WORK)/logs/asap7/$(CBS_LEVEL)/base
ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CBS_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
                OPENROAD_EXE=$(PNR) NUM_CORES=$(CBS_THREADS) CBS_ROOT=$(CBS_ROOT) \
                CBS_NETLIST=$(abspath $(CBS_NETLIST)) CBS_VIEWS=$(CBS_VIEWS) CBS_OUTLINE='$(CBS_OUTLINE)' \
                $(CBS_PNR_SETTINGS) $(CBS_SPARE_HOOKS)

CBS_LEFS      = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach ram,fakeram7_64x256 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef) \
                $(CBS_VIEWS)/margin_monitor.lef

# A level built from patched sources makes its copy first
ifneq ($(CBS_ECO_PATCHES),)
include flow/eco_source.mk
endif

# A level made as an ECO on another level's database has its own steps up to
# the routed database (flow/rank_eco.mk)
# Final layout folder, named by the stages below and by the ECO methods
CBS_FINAL := $(CBS_BUILD)/final

ifeq ($(CBS_ECO_BASE),)

# ----------------------------------------------------------------------------
# Floorplan: outline, scan swap, macros, taps, supply grid
# ----------------------------------------------------------------------------
CBS_FLOORPLAN_INPUTS = $(CBS_NETLIST) $(CBS_SDC) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl \
                       flow/pins.tcl flow/macros.tcl flow/pdn.tcl \
                       $(CBS_VIEWS)/margin_monitor.lef $(CBS_VIEWS)/margin_monitor_ss.lib $(CBS_PINS_OF)

$(CBS_STAMPS)/floorplan.sha: $(CBS_NETLIST) FORCE
	$(call content_stamp,$(CBS_FLOORPLAN_INPUTS),$(CBS_OUTLINE) $(CBS_THREADS) $(CBS_PERIOD) $(CBS_SCAN_OUT_BOUND))

$(ORFS_RESULTS)/2_floorplan.odb: $(CBS_STAMPS)/floorplan.sha
	@mkdir -p $(ORFS_RESULTS)
	@cp $(CBS_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	@cp constraints/cbs_flow.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	@echo "floorplan: $(CBS_BUILD)/floorplan.log"
	@$(ORFS) do-1_synth do-floorplan > $(CBS_BUILD)/floorplan.log 2>&1 || { tail -30 $(CBS_BUILD)/floorplan.log; exit 1; }
	@grep -h '^Outline\|^Scan swap' $(ORFS_LOGS)/2_1_floorplan.log

# ----------------------------------------------------------------------------
# Placement: global placement, scan stitching, pins, placement, repair
# ----------------------------------------------------------------------------
CBS_PLACE_FILES := $(if $(filter 1,$(CBS_PLACE_REPAIR)),flow/place_repair.tcl flow/path_dump.tcl flow/level.tcl)

$(CBS_STAMPS)/place.sha: $(ORFS_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc flow/config.mk flow/scan_stitch.tcl flow/scan_procs.tcl $(CBS_PLACE_FILES) $(CBS_SPARE_FILES),$(CBS_THREADS) $(CBS_PLACE_REPAIR))

$(ORFS_RESULTS)/3_place.odb: $(CBS_STAMPS)/place.sha
	@echo "placement: $(CBS_BUILD)/place.log"
	@$(ORFS) do-place > $(CBS_BUILD)/place.log 2>&1 || { tail -30 $(CBS_BUILD)/place.log; exit 1; }
	@grep -h '^Scan stitch\|^Scan chain' $(ORFS_LOGS)/3_1_place_gp_skip_io.log
	$(if $(CBS_SPARE_FILES),@grep -h '^Spares' $(ORFS_LOGS)/3_3_place_gp.log)
	@grep -h -A2 '^Placement repair' $(ORFS_LOGS)/3_5_place_dp.log | grep -v '^--' || true

# Placed layout as DEF and netlist, held to the flow's own checks in each
# mode, one session a mode
CBS_PLACED_RUN = $(ORFS) RUN_SCRIPT=$(CBS_ROOT)/flow/placed.tcl

$(CBS_STAMPS)/placed.sha: $(ORFS_RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(ORFS_RESULTS)/3_place.odb flow/placed.tcl $(CBS_SDC),$(CBS_PERIOD) $(CBS_SCAN_OUT_BOUND))

$(CBS_BUILD)/placed.def $(CBS_BUILD)/placed.v &: $(CBS_STAMPS)/placed.sha
	@for mode in shift func; do \
	  $(CBS_PLACED_RUN) RUN_LOG_NAME_STEM=placed_$$mode CBS_CONSTRAINTS=constraints/cbs_$$mode.sdc CBS_PLACED= \
	    run > $(CBS_BUILD)/placed_$$mode.log 2>&1 || { grep -h '^Placed\|ERROR' $(CBS_BUILD)/placed_$$mode.log; exit 1; }; \
	  grep -h '^Placed' $(CBS_BUILD)/placed_$$mode.log; \
	done
	@$(CBS_PLACED_RUN) RUN_LOG_NAME_STEM=placed CBS_CONSTRAINTS=constraints/cbs_flow.sdc \
	  CBS_PLACED=$(abspath $(CBS_BUILD))/placed run > $(CBS_BUILD)/placed.log 2>&1 \
	  || { grep -h '^Placed\|ERROR' $(CBS_BUILD)/placed.log; exit 1; }
	@grep -h '^Placed\|^worst slack\|^tns' $(CBS_BUILD)/placed.log

# ----------------------------------------------------------------------------
# Clock tree and repair (outside CI)
# ----------------------------------------------------------------------------
$(CBS_STAMPS)/cts.sha: $(ORFS_RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(ORFS_RESULTS)/3_place.odb flow/config.mk flow/cts_before.tcl flow/cts_after.tcl flow/path_dump.tcl flow/scan_restitch.tcl flow/scan_procs.tcl $(CBS_SDC) tools/tools.mk $(CBS_SPARE_FILES),$(CBS_THREADS) $(CBS_RAM_LEAD) $(CBS_PERIOD) $(CBS_SCAN_OUT_BOUND) $(CBS_PORT_SIZING)$(if $(CBS_RAM_GATE), $(CBS_RAM_GATE))$(if $(CBS_CTS_MAX_SKEW), $(CBS_CTS_MAX_SKEW)))

$(ORFS_RESULTS)/4_cts.odb: $(CBS_STAMPS)/cts.sha
	@echo "clock tree: $(CBS_BUILD)/cts.log"
	@$(ORFS) do-cts > $(CBS_BUILD)/cts.log 2>&1 || { tail -30 $(CBS_BUILD)/cts.log; exit 1; }
	@grep -h '^Clock tree:\|^worst slack\|^tns' $(ORFS_LOGS)/4_1_cts.log | grep -v ' on '

# ----------------------------------------------------------------------------
# Routing (outside CI)
# ----------------------------------------------------------------------------
# Global route with repair on its parasitics, then detailed route with
# antenna repair and filler cells. Each writes its database.
$(CBS_STAMPS)/grt.sha: $(ORFS_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.sdc flow/config.mk flow/grt_before.tcl flow/grt_after.tcl tools/tools.mk,$(CBS_THREADS))

$(ORFS_RESULTS)/5_1_grt.odb: $(CBS_STAMPS)/grt.sha
	@echo "global route: $(CBS_BUILD)/grt.log"
	@$(ORFS) do-grt > $(CBS_BUILD)/grt.log 2>&1 || { tail -30 $(CBS_BUILD)/grt.log; exit 1; }
	@grep -h 'GRT-9010\|GRT-9038\|^worst slack\|^tns' $(ORFS_LOGS)/5_1_grt.log | tail -4

$(CBS_STAMPS)/route.sha: $(ORFS_RESULTS)/5_1_grt.odb FORCE
	$(call content_stamp,$(ORFS_RESULTS)/5_1_grt.odb $(ORFS_RESULTS)/5_1_grt.sdc flow/config.mk tools/tools.mk,$(CBS_THREADS))

$(ORFS_RESULTS)/5_3_fillcell.odb: $(CBS_STAMPS)/route.sha
	@echo "detailed route: $(CBS_BUILD)/route.log"
	@$(ORFS) do-5_2_route do-5_3_fillcell > $(CBS_BUILD)/route.log 2>&1 || { tail -30 $(CBS_BUILD)/route.log; exit 1; }
	@grep -h 'Number of violations\|Total wire length =' $(ORFS_LOGS)/5_2_route.log | tail -2

# ----------------------------------------------------------------------------
# ECO on the routed block (outside CI)
# ----------------------------------------------------------------------------
# The routed block goes through the sign-off extraction, and flow/eco.tcl
# repairs what misses its margin on those parasitics, in mode func and then
# in mode shift, each with its sign-off constraints. A mode's session that
# changes the block sends it through the extraction again before the next.
# The stage always runs, and writes 5_route.odb unchanged when nothing needs
# repair.
CBS_ECO       := $(CBS_BUILD)/eco
CBS_ECO_RUN    = $(ORFS) RUN_SCRIPT=$(CBS_ROOT)/flow/eco.tcl
CBS_ECO_MODES := func shift

$(CBS_STAMPS)/eco.sha: $(ORFS_RESULTS)/5_3_fillcell.odb FORCE
	$(call content_stamp,$(ORFS_RESULTS)/5_3_fillcell.odb $(ORFS_RESULTS)/5_1_grt.sdc flow/eco.tcl $(CBS_SDC) $(CBS_CONFIG),$(CBS_THREADS) $(CBS_ECO_MODES))

$(ORFS_RESULTS)/5_route.odb: $(CBS_STAMPS)/eco.sha
	@rm -rf $(CBS_ECO) && mkdir -p $(CBS_ECO)
	@echo "eco: $(CBS_ECO)"
	@input=5_3_fillcell.odb; extracted=; \
	for mode in $(CBS_ECO_MODES); do \
	  if [ "$$extracted" != "$$input" ]; then \
	    folder=$(CBS_ECO)/$$mode; mkdir -p $$folder; \
	    $(CBS_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_def_$$mode CBS_ECO_STEP=def CBS_ECO_INPUT=$$input \
	      CBS_ECO_DEF=$(abspath $(CBS_ECO))/$$mode/$(CBS_TOP).def run > $$folder/def.log 2>&1 || { tail -20 $$folder/def.log; exit 1; }; \
	    signoff run $(CONFIG) --only parasitics -D layout=$$folder --out $$folder/signoff \
	      > $$folder/extraction.log 2>&1 || { tail -20 $$folder/extraction.log; exit 1; }; \
	    spef=$(abspath $(CBS_ECO))/$$mode/signoff/parasitics; extracted=$$input; \
	  fi; \
	  $(CBS_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_$$mode CBS_ECO_STEP=repair CBS_ECO_INPUT=$$input \
	    CBS_ECO_OUTPUT=5_4_eco_$$mode.odb CBS_ECO_SDC=constraints/cbs_$$mode.sdc \
	    CBS_ECO_SPEF_SS=$$spef/SS.spef CBS_ECO_SPEF_FF=$$spef/FF.spef \
	    run > $(CBS_ECO)/eco_$$mode.log 2>&1 || { tail -30 $(CBS_ECO)/eco_$$mode.log; exit 1; }; \
	  grep -h '^ECO' $(CBS_ECO)/eco_$$mode.log | grep -v '^ECO change' | sed "s/^ECO/ECO $$mode/"; \
	  grep -q '^ECO edits: 0 ' $(CBS_ECO)/eco_$$mode.log || input=5_4_eco_$$mode.odb; \
	done; \
	cp $(ORFS_RESULTS)/$$input $(ORFS_RESULTS)/5_route.odb
	@cp $(ORFS_RESULTS)/5_1_grt.sdc $(ORFS_RESULTS)/5_route.sdc

else
include flow/$(or $(CBS_ECO_FLOW),rank_eco).mk
endif

# ----------------------------------------------------------------------------
# Final layout: DEF, netlist and GDS (outside CI)
# ----------------------------------------------------------------------------
# The DEF is written ahead of extraction. The monitor and the fake RAMs have
# no layout and stay cell references in the GDS. CBS_FINAL is set near the
# top, since the ECO method files name it in their rules.

# A metal-only ECO writes its final layout from the spliced DEF
# (flow/scale_eco.mk)
ifneq ($(CBS_ECO_FLOW),scale_eco)
$(CBS_STAMPS)/final.sha: $(ORFS_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc flow/config.mk flow/final_before.tcl flow/final_after.tcl,)

$(CBS_FINAL)/$(CBS_TOP).def $(CBS_FINAL)/$(CBS_TOP).gds $(CBS_FINAL)/$(CBS_TOP).v &: $(CBS_STAMPS)/final.sha
	@mkdir -p $(CBS_FINAL)
	@echo "final: $(CBS_BUILD)/final.log"
	@rm -f $(ORFS_RESULTS)/6_*
	@$(ORFS) CBS_STREAM=1 do-finish do-gds > $(CBS_BUILD)/final.log 2>&1 || { tail -30 $(CBS_BUILD)/final.log; exit 1; }
	@! grep -h '^\[ERROR' $(ORFS_LOGS)/6_1_merge.log
	@cp $(ORFS_RESULTS)/6_final.def $(CBS_FINAL)/$(CBS_TOP).def
	@cp $(ORFS_RESULTS)/6_final.v $(CBS_FINAL)/$(CBS_TOP).v
	@cp $(ORFS_RESULTS)/6_final.gds $(CBS_FINAL)/$(CBS_TOP).gds
	@grep -h '^worst slack\|^tns' $(ORFS_LOGS)/6_report.log | head -4
endif

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place cts grt route eco final views equiv signoff-early check-layout ci-flow flow-faults picture

synth: $(CBS_NETLIST)
floorplan: $(ORFS_RESULTS)/2_floorplan.odb
place: $(CBS_BUILD)/placed.def
cts: $(ORFS_RESULTS)/4_cts.odb
grt: $(ORFS_RESULTS)/5_1_grt.odb
route: $(ORFS_RESULTS)/5_3_fillcell.odb
eco: $(ORFS_RESULTS)/5_route.odb
final: $(CBS_FINAL)/$(CBS_TOP).def
equiv: $(CBS_BUILD)/equiv.pass

# The early sign-off reads the placed DEF, or at an ECO level the netlist
CBS_EARLY ?= $(CBS_BUILD)/placed.def
signoff-early: $(CBS_EARLY)
	signoff run $(CBS_CONFIG) --early $(CBS_EARLY)


# ----------------------------------------------------------------------------
# Released netlists
# ----------------------------------------------------------------------------
# The netlists of the released levels must stay byte for byte those of their
# releases: cbs of release 1.0 (commit 031e765) and cbs4 of release 1.1
# (commit ab3b7a7), whose synthesis gave the sha256 below. release-netlist
# holds the level's netlist to it; release-netlist-rebuild synthesizes the
# release commit's sources in a folder of their own (it needs the
# repository's history, so CI does not run it). CBS_RELEASE_CHECKED names
# the netlist held to it, so that the check can be shown to fail on another.
CBS_RELEASE_cbs          := 1.0 031e765 548ca818d3f6c9f643c5c2a98d21dcfdf9a276b3baee71c2df206ecf4c8e0d9a
CBS_RELEASE_cbs4         := 1.1 ab3b7a7 9b3122e11c10a78c12f8c3762d78dc24230794f2622582bef39040916094a5bb
CBS_RELEASE              := $(word 1,$(CBS_RELEASE_$(CBS_LEVEL)))
CBS_RELEASE_COMMIT       := $(word 2,$(CBS_RELEASE_$(CBS_LEVEL)))
CBS_RELEASE_SHA256       := $(word 3,$(CBS_RELEASE_$(CBS_LEVEL)))
CBS_RELEASE_FOLDER       := build/release_$(CBS_RELEASE)/$(CBS_LEVEL)
CBS_RELEASE_CHECKED      ?= $(CBS_NETLIST)

.PHONY: release-netlist release-netlist-rebuild release-netlist-bad
release-netlist: $(CBS_RELEASE_CHECKED)
	@test -n "$(CBS_RELEASE)" || { echo "release-netlist: level $(CBS_LEVEL) has no release"; exit 1; }
	@sha256sum $(CBS_RELEASE_CHECKED)
	@echo "$(CBS_RELEASE_SHA256)  $(CBS_RELEASE_CHECKED)" | sha256sum --check --status \
	  || { echo "release-netlist: $(CBS_RELEASE_CHECKED) differs from release $(CBS_RELEASE)'s netlist"; exit 1; }
	@echo "release-netlist: $(CBS_RELEASE_CHECKED) equals release $(CBS_RELEASE)'s netlist"

release-netlist-rebuild:
	@test -n "$(CBS_RELEASE)" || { echo "release-netlist-rebuild: level $(CBS_LEVEL) has no release"; exit 1; }
	@rm -rf $(CBS_RELEASE_FOLDER) && mkdir -p $(CBS_RELEASE_FOLDER)/src
	@git archive $(CBS_RELEASE_COMMIT) | tar -x -C $(CBS_RELEASE_FOLDER)/src
	@$(MAKE) --no-print-directory -C $(CBS_RELEASE_FOLDER)/src LEVEL=$(CBS_LEVEL) synth > $(CBS_RELEASE_FOLDER)/synth.log 2>&1 \
	  || { tail -20 $(CBS_RELEASE_FOLDER)/synth.log; exit 1; }
	@$(MAKE) --no-print-directory release-netlist CBS_RELEASE_CHECKED=$(CBS_RELEASE_FOLDER)/src/$(CBS_NETLIST)

# The check must fail on a netlist with one line added
release-netlist-bad: $(CBS_NETLIST)
	@mkdir -p $(CBS_RELEASE_FOLDER)
	@{ cat $(CBS_NETLIST); echo "// one line more"; } > $(CBS_RELEASE_FOLDER)/changed.v
	@if $(MAKE) --no-print-directory release-netlist CBS_RELEASE_CHECKED=$(CBS_RELEASE_FOLDER)/changed.v \
	     > $(CBS_RELEASE_FOLDER)/bad.log 2>&1; then echo "release-netlist-bad: the check passed a changed netlist"; exit 1; fi
	@grep -q "differs from release $(CBS_RELEASE)" $(CBS_RELEASE_FOLDER)/bad.log \
	  || { echo "release-netlist-bad: the check failed without comparing"; cat $(CBS_RELEASE_FOLDER)/bad.log; exit 1; }
	@echo "release-netlist-bad: a changed netlist is rejected"

# ----------------------------------------------------------------------------
# Netlist of a grade
# ----------------------------------------------------------------------------
# A speed grade (CBS_NETLIST_OF names its base level) must synthesize to the
# base level's netlist apart from the top module's name, so that it keeps the
# base level's outline. The grade's netlist, with its module line renamed,
# must equal the base level's byte for byte. CBS_GRADE_CHECKED names the
# netlist held to it, so that the check can be shown to fail on another.
CBS_BASE_NETLIST  = $(shell $(MAKE) --no-print-directory -s LEVEL=$(CBS_NETLIST_OF) print-netlist)
CBS_GRADE_CHECKED ?= $(CBS_NETLIST)
CBS_GRADE_FOLDER  := $(CBS_BUILD)/grade_netlist

.PHONY: print-netlist grade-netlist grade-netlist-bad
print-netlist:
	@echo $(CBS_NETLIST)

grade-netlist: $(CBS_GRADE_CHECKED)
	@test -n "$(CBS_NETLIST_OF)" || { echo "grade-netlist: level $(CBS_LEVEL) is no grade of another level"; exit 1; }
	@$(MAKE) --no-print-directory LEVEL=$(CBS_NETLIST_OF) synth
	@mkdir -p $(CBS_GRADE_FOLDER)
	@base_top=$$(sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p' $(CBS_BASE_NETLIST) | tail -1); \
	sed 's/^module $(CBS_TOP)(/module '$$base_top'(/' $(CBS_GRADE_CHECKED) > $(CBS_GRADE_FOLDER)/renamed.v; \
	if ! grep -q "^module $$base_top(" $(CBS_GRADE_FOLDER)/renamed.v; then \
	  echo "grade-netlist: no module $(CBS_TOP) in $(CBS_GRADE_CHECKED)"; exit 1; fi; \
	if cmp -s $(CBS_GRADE_FOLDER)/renamed.v $(CBS_BASE_NETLIST); then \
	  echo "grade-netlist: $(CBS_GRADE_CHECKED) equals $(CBS_BASE_NETLIST) apart from the top module's name"; \
	else \
	  echo "grade-netlist: $(CBS_GRADE_CHECKED) differs from $(CBS_BASE_NETLIST) beyond the top module's name"; \
	  diff $(CBS_GRADE_FOLDER)/renamed.v $(CBS_BASE_NETLIST) | head -10; exit 1; \
	fi

# The check must fail on a netlist with one gate changed
grade-netlist-bad: $(CBS_NETLIST)
	@mkdir -p $(CBS_GRADE_FOLDER)
	@sed '0,/BUFx2_ASAP7_75t_R /s//BUFx3_ASAP7_75t_R /' $(CBS_NETLIST) > $(CBS_GRADE_FOLDER)/changed.v
	@! cmp -s $(CBS_NETLIST) $(CBS_GRADE_FOLDER)/changed.v || { echo "grade-netlist-bad: no gate was changed"; exit 1; }
	@if $(MAKE) --no-print-directory grade-netlist CBS_GRADE_CHECKED=$(CBS_GRADE_FOLDER)/changed.v \
	     > $(CBS_GRADE_FOLDER)/bad.log 2>&1; then echo "grade-netlist-bad: the check passed a changed netlist"; exit 1; fi
	@grep -q "differs from .* beyond the top module's name" $(CBS_GRADE_FOLDER)/bad.log \
	  || { echo "grade-netlist-bad: the check failed without comparing"; cat $(CBS_GRADE_FOLDER)/bad.log; exit 1; }
	@echo "grade-netlist-bad: a netlist with one gate changed is rejected"

# ----------------------------------------------------------------------------
# Netlist shared with another level
# ----------------------------------------------------------------------------
# A level built in full from another level's patched sources
# (CBS_NETLIST_SAME_AS) must synthesize to that level's netlist byte for
# byte, top module included. CBS_SAME_CHECKED names the netlist held to it,
# so that the check can be shown to fail on another.
CBS_SAME_NETLIST  = $(shell $(MAKE) --no-print-directory -s LEVEL=$(CBS_NETLIST_SAME_AS) print-netlist)
CBS_SAME_CHECKED ?= $(CBS_NETLIST)
CBS_SAME_FOLDER  := $(CBS_BUILD)/same_netlist

.PHONY: same-netlist same-netlist-bad
same-netlist: $(CBS_SAME_CHECKED)
	@test -n "$(CBS_NETLIST_SAME_AS)" || { echo "same-netlist: level $(CBS_LEVEL) shares no other level's netlist"; exit 1; }
	@$(MAKE) --no-print-directory LEVEL=$(CBS_NETLIST_SAME_AS) synth
	@test -s $(CBS_SAME_NETLIST) || { echo "same-netlist: no netlist of $(CBS_NETLIST_SAME_AS)"; exit 1; }
	@sha256sum $(CBS_SAME_CHECKED) $(CBS_SAME_NETLIST)
	@if cmp -s $(CBS_SAME_CHECKED) $(CBS_SAME_NETLIST); then \
	  echo "same-netlist: $(CBS_SAME_CHECKED) equals $(CBS_SAME_NETLIST) byte for byte"; \
	else \
	  echo "same-netlist: $(CBS_SAME_CHECKED) differs from $(CBS_SAME_NETLIST)"; \
	  diff $(CBS_SAME_CHECKED) $(CBS_SAME_NETLIST) | head -10; exit 1; \
	fi

# The check must fail on a netlist with one gate changed
same-netlist-bad: $(CBS_NETLIST)
	@mkdir -p $(CBS_SAME_FOLDER)
	@sed '0,/BUFx2_ASAP7_75t_R /s//BUFx3_ASAP7_75t_R /' $(CBS_NETLIST) > $(CBS_SAME_FOLDER)/changed.v
	@! cmp -s $(CBS_NETLIST) $(CBS_SAME_FOLDER)/changed.v || { echo "same-netlist-bad: no gate was changed"; exit 1; }
	@if $(MAKE) --no-print-directory same-netlist CBS_SAME_CHECKED=$(CBS_SAME_FOLDER)/changed.v \
	     > $(CBS_SAME_FOLDER)/bad.log 2>&1; then echo "same-netlist-bad: the check passed a changed netlist"; exit 1; fi
	@grep -q "changed.v differs from " $(CBS_SAME_FOLDER)/bad.log \
	  || { echo "same-netlist-bad: the check failed without comparing"; cat $(CBS_SAME_FOLDER)/bad.log; exit 1; }
	@echo "same-netlist-bad: a netlist with one gate changed is rejected"

# ----------------------------------------------------------------------------
# Spare cell picture
# ----------------------------------------------------------------------------
# The final placement with the spare clusters marked, for a level with
# spare cells (CBS_SPARE_PICTURE). At a metal-only ECO level it shows the
# spares taken and the changed nets' wiring instead, and builds neither its
# final DEF nor the net list, because each one is a full run.
.PHONY: spare-picture
ifeq ($(CBS_ECO_FLOW),scale_eco)
spare-picture:
	@[ -n "$(CBS_SPARE_PICTURE)" ] || { echo "spare-picture: level $(CBS_LEVEL) names no spare picture"; exit 1; }
	@for input in $(CBS_FINAL)/$(CBS_TOP).def $(CBS_METAL_CHANGED); do \
	  test -s $$input || { echo "spare-picture: no $$input"; exit 1; }; \
	done
	@rm -f $(CBS_SPARE_PICTURE)
	@$(PYTHON_EXE) scripts/eco_spare_picture.py $(CBS_FINAL)/$(CBS_TOP).def $(CBS_METAL_CHANGED) $(CBS_SPARE_PICTURE) \
	  $(CBS_LEVEL) $(CBS_LEFS)
	@test -s $(CBS_SPARE_PICTURE) || { echo "spare-picture: no picture written"; exit 1; }
else
spare-picture: $(CBS_FINAL)/$(CBS_TOP).def
	@[ -n "$(CBS_SPARE_PICTURE)" ] || { echo "spare-picture: level $(CBS_LEVEL) names no spare picture"; exit 1; }
	@rm -f $(CBS_SPARE_PICTURE)
	@$(PYTHON_EXE) scripts/spare_picture.py $< $(CBS_SPARE_PICTURE) $(CBS_LEVEL) '$(CBS_PREFIX)' $(CBS_LEFS)
	@test -s $(CBS_SPARE_PICTURE) || { echo "spare-picture: no picture written"; exit 1; }
endif

# ----------------------------------------------------------------------------
# Flow in CI
# ----------------------------------------------------------------------------
ci-flow: place equiv signoff-early check-layout $(if $(CBS_RELEASE),release-netlist release-netlist-bad)

# ----------------------------------------------------------------------------
# Gram read bus at placement
# ----------------------------------------------------------------------------
.PHONY: gram-bus
gram-bus: $(ORFS_RESULTS)/3_place.odb
	@$(ORFS) RUN_SCRIPT=$(CBS_ROOT)/flow/gram_bus.tcl RUN_LOG_NAME_STEM=gram_bus run > $(CBS_BUILD)/gram_bus.log 2>&1 \
	  || { grep -h 'ERROR\|Error' $(CBS_BUILD)/gram_bus.log | head -5; exit 1; }
	@grep -h '^Gram bus' $(CBS_BUILD)/gram_bus.log

# ----------------------------------------------------------------------------
# Track usage map of the global route
# ----------------------------------------------------------------------------
# Drawn from the router's guides over the placed macros, and read over the
# window between the middle band and the east column.
CBS_USAGE_MAP ?= runs/$(CBS_LEVEL)_global_route.png

.PHONY: usage-map
usage-map: $(ORFS_RESULTS)/5_1_grt.odb $(CBS_BUILD)/placed.def
	@$(PYTHON_EXE) scripts/usage_map.py $(CBS_BUILD)/placed.def $(ORFS_RESULTS)/route.guide $(CBS_USAGE_MAP) \
	  "$(CBS_LEVEL) global route" 140 200
