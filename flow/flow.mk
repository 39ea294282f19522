# ============================================================================
# flow.mk : synthesis to GDS and hand-off views, with content stamps
# ============================================================================
# Included by the top Makefile ahead of tools/tools.mk, from the repository
# root. A step runs again only when the content of its inputs changes: it
# depends on a stamp that holds a hash of those inputs and is rewritten only
# when the hash changes.

CBS_ROOT     := $(abspath .)
CBS_BUILD    ?= build/cbs
CBS_VIEWS    ?= $(CBS_ROOT)/views
CBS_RTL      ?= rtl/cbs_pkg.sv $(filter-out rtl/cbs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CBS_THREADS  ?= 8
# Frozen at RTL freeze: the outline that 53% gave for the frozen netlist
CBS_OUTLINE  ?= 238.896 183.600
CBS_STAMPS   := $(CBS_BUILD)/stamps
CBS_NETLIST  := $(CBS_BUILD)/synth/cbs_top.v
CBS_SDC      := $(sort $(wildcard constraints/*.sdc))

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
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/cbs/base
ORFS_LOGS    := $(ORFS_WORK)/logs/asap7/cbs/base
ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CBS_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
                OPENROAD_EXE=$(PNR) NUM_CORES=$(CBS_THREADS) CBS_ROOT=$(CBS_ROOT) \
                CBS_NETLIST=$(abspath $(CBS_NETLIST)) CBS_VIEWS=$(CBS_VIEWS) CBS_OUTLINE='$(CBS_OUTLINE)' \
                $(CBS_PNR_SETTINGS)

CBS_LEFS      = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach ram,fakeram7_64x256 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef) \
                $(CBS_VIEWS)/margin_monitor.lef

# ----------------------------------------------------------------------------
# Floorplan: outline, scan swap, macros, taps, supply grid
# ----------------------------------------------------------------------------
CBS_FLOORPLAN_INPUTS = $(CBS_NETLIST) $(CBS_SDC) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl \
                       flow/pins.tcl flow/macros.tcl flow/pdn.tcl \
                       $(CBS_VIEWS)/margin_monitor.lef $(CBS_VIEWS)/margin_monitor_ss.lib

$(CBS_STAMPS)/floorplan.sha: $(CBS_NETLIST) FORCE
	$(call content_stamp,$(CBS_FLOORPLAN_INPUTS),$(CBS_OUTLINE) $(CBS_THREADS))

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
$(CBS_STAMPS)/place.sha: $(ORFS_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc flow/config.mk flow/scan_stitch.tcl flow/scan_procs.tcl,$(CBS_THREADS))

$(ORFS_RESULTS)/3_place.odb: $(CBS_STAMPS)/place.sha
	@echo "placement: $(CBS_BUILD)/place.log"
	@$(ORFS) do-place > $(CBS_BUILD)/place.log 2>&1 || { tail -30 $(CBS_BUILD)/place.log; exit 1; }
	@grep -h '^Scan stitch\|^Scan chain' $(ORFS_LOGS)/3_1_place_gp_skip_io.log

# Placed layout as DEF and netlist, held to the flow's own checks in each
# mode, one session a mode
CBS_PLACED_RUN = $(ORFS) RUN_SCRIPT=$(CBS_ROOT)/flow/placed.tcl

$(CBS_STAMPS)/placed.sha: $(ORFS_RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(ORFS_RESULTS)/3_place.odb flow/placed.tcl $(CBS_SDC),)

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
	$(call content_stamp,$(ORFS_RESULTS)/3_place.odb flow/config.mk flow/cts_before.tcl flow/cts_after.tcl flow/scan_restitch.tcl flow/scan_procs.tcl $(CBS_SDC) tools/tools.mk,$(CBS_THREADS))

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
# repairs what misses its margin on those parasitics. It always runs, and
# writes 5_route.odb unchanged when nothing needs repair.
CBS_ECO     := $(CBS_BUILD)/eco
CBS_ECO_RUN  = $(ORFS) RUN_SCRIPT=$(CBS_ROOT)/flow/eco.tcl

$(CBS_STAMPS)/eco.sha: $(ORFS_RESULTS)/5_3_fillcell.odb FORCE
	$(call content_stamp,$(ORFS_RESULTS)/5_3_fillcell.odb $(ORFS_RESULTS)/5_1_grt.sdc flow/eco.tcl $(CBS_SDC) signoff/cbs.toml,$(CBS_THREADS))

$(ORFS_RESULTS)/5_route.odb: $(CBS_STAMPS)/eco.sha
	@rm -rf $(CBS_ECO) && mkdir -p $(CBS_ECO)
	@echo "eco: $(CBS_ECO)"
	@$(CBS_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_def CBS_ECO_STEP=def CBS_ECO_DEF=$(abspath $(CBS_ECO))/cbs_top.def \
	  run > $(CBS_ECO)/def.log 2>&1 || { tail -20 $(CBS_ECO)/def.log; exit 1; }
	@signoff run $(CONFIG) --only parasitics -D layout=$(CBS_ECO) --out $(CBS_ECO)/signoff \
	  > $(CBS_ECO)/extraction.log 2>&1 || { tail -20 $(CBS_ECO)/extraction.log; exit 1; }
	@$(CBS_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco CBS_ECO_STEP=repair \
	  CBS_ECO_SPEF_SS=$(abspath $(CBS_ECO))/signoff/parasitics/SS.spef \
	  CBS_ECO_SPEF_FF=$(abspath $(CBS_ECO))/signoff/parasitics/FF.spef \
	  run > $(CBS_ECO)/eco.log 2>&1 || { tail -30 $(CBS_ECO)/eco.log; exit 1; }
	@cp $(ORFS_RESULTS)/5_1_grt.sdc $(ORFS_RESULTS)/5_route.sdc
	@grep -h '^ECO' $(CBS_ECO)/eco.log | grep -v '^ECO change'

# ----------------------------------------------------------------------------
# Final layout: DEF, netlist and GDS (outside CI)
# ----------------------------------------------------------------------------
# The DEF is written ahead of extraction. The monitor and the fake RAMs have
# no layout and stay cell references in the GDS.
CBS_FINAL := $(CBS_BUILD)/final

$(CBS_STAMPS)/final.sha: $(ORFS_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc flow/config.mk flow/final_before.tcl flow/final_after.tcl,)

$(CBS_FINAL)/cbs_top.def $(CBS_FINAL)/cbs_top.gds $(CBS_FINAL)/cbs_top.v &: $(CBS_STAMPS)/final.sha
	@mkdir -p $(CBS_FINAL)
	@echo "final: $(CBS_BUILD)/final.log"
	@rm -f $(ORFS_RESULTS)/6_*
	@$(ORFS) CBS_STREAM=1 do-finish do-gds > $(CBS_BUILD)/final.log 2>&1 || { tail -30 $(CBS_BUILD)/final.log; exit 1; }
	@! grep -h '^\[ERROR' $(ORFS_LOGS)/6_1_merge.log
	@cp $(ORFS_RESULTS)/6_final.def $(CBS_FINAL)/cbs_top.def
	@cp $(ORFS_RESULTS)/6_final.v $(CBS_FINAL)/cbs_top.v
	@cp $(ORFS_RESULTS)/6_final.gds $(CBS_FINAL)/cbs_top.gds
	@grep -h '^worst slack\|^tns' $(ORFS_LOGS)/6_report.log | head -4

# ----------------------------------------------------------------------------
# Hand-off views (outside CI)
# ----------------------------------------------------------------------------
# Every view comes from the signed-off layout and from the sign-off run's own
# extraction. One session writes the abstract, one each mode's constraints
# with every corner loaded, and one each corner's timing model with that
# corner alone, since a model written with several corners loaded takes the
# slow clock-to-output at FF. ASAP7 has one set of extraction rules, so the
# three SPEF files hold the same extraction. The views are then read back in
# fresh sessions and held to the sign-off run (flow/views_check.py).
CBS_SIGNOFF_RUN    ?= build/signoff/cbs
CBS_SIGNOFF_SPEF   ?= $(CBS_SIGNOFF_RUN)/parasitics
CBS_SIGNOFF_REPORT ?= $(CBS_SIGNOFF_RUN)/report.json
CBS_HANDOFF        := $(CBS_BUILD)/handoff
CBS_VIEWS_WORK     := $(abspath $(CBS_BUILD))/views
CBS_VIEWS_JOBS     ?= 4
CBS_CORNER_NAMES   := SS TT FF
CBS_NLDM           := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CBS_TECH_LEF       := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CBS_MONITOR_VIEWS   = $(addprefix $(CBS_VIEWS)/,margin_monitor.lef margin_monitor.v margin_monitor_stim_pkg.sv \
                        margin_monitor_ss.lib margin_monitor_tt.lib margin_monitor_ff.lib)
CBS_SIGNOFF_SPEFS   = $(foreach corner,$(CBS_CORNER_NAMES),$(CBS_SIGNOFF_SPEF)/$(corner).spef)

cbs_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
cbs_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# Libraries of corner $(1) (SS, TT or FF), with the sequential cells from
# folder $(2)
cbs_corner_libs = $(foreach vt,RVT LVT SLVT,$(CBS_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(CBS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(CBS_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(2)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                    $(CBS_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
                  $(foreach ram,fakeram7_64x256 fakeram_256x64 fakeram7_256x32,$(CBS_NLDM)/$(ram).lib) \
                  $(CBS_VIEWS)/margin_monitor_$(call cbs_lower,$(1)).lib

CBS_VIEWS_ENV     = CBS_ROOT=$(CBS_ROOT) CBS_LEFS='$(CBS_LEFS)' CBS_DEF=$(abspath $(CBS_FINAL))/cbs_top.def \
                    CBS_HANDOFF=$(abspath $(CBS_HANDOFF)) CBS_VIEWS_WORK=$(CBS_VIEWS_WORK) \
                    $(foreach corner,$(CBS_CORNER_NAMES),CBS_LIBS_$(corner)='$(call cbs_corner_libs,$(corner),$(CBS_NLDM))' \
                      CBS_SPEF_$(corner)=$(abspath $(CBS_SIGNOFF_SPEF))/$(corner).spef)
CBS_VIEWS_TOOL    = $(PNR) -no_splash -threads 1 -exit $(CBS_ROOT)/flow/views.tcl

# The views need the sign-off run's extraction, which make does not build
$(CBS_SIGNOFF_SPEF)/%.spef:
	@echo "views: no sign-off extraction $@; run 'make signoff-full' first"; exit 1

$(CBS_SIGNOFF_REPORT):
	@echo "views: no sign-off report $@; run 'make signoff-full' first"; exit 1

$(CBS_STAMPS)/views.sha: $(CBS_FINAL)/cbs_top.def $(CBS_SIGNOFF_SPEFS) FORCE
	$(call content_stamp,$(CBS_FINAL)/cbs_top.def $(CBS_SIGNOFF_SPEFS) flow/views.tcl flow/views_lef.py $(CBS_SDC) $(CBS_MONITOR_VIEWS),)

$(CBS_HANDOFF)/cbs_top.lef: $(CBS_STAMPS)/views.sha
	@rm -rf $(CBS_HANDOFF) $(CBS_VIEWS_WORK) && mkdir -p $(CBS_HANDOFF) $(CBS_VIEWS_WORK)
	@echo "views: $(CBS_HANDOFF)"
	@$(MAKE) --no-print-directory -j$(CBS_VIEWS_JOBS) views-write
	@python3 flow/views_lef.py $(CBS_VIEWS_WORK)/cbs_top_abstract.lef $(CBS_VIEWS_WORK)/cbs_top_straps.txt $@.new
	@cp $(CBS_FINAL)/cbs_top.v $(CBS_FINAL)/cbs_top.gds $(CBS_MONITOR_VIEWS) $(CBS_HANDOFF)/
	@$(foreach corner,$(CBS_CORNER_NAMES),cp $(CBS_SIGNOFF_SPEF)/$(corner).spef $(CBS_HANDOFF)/cbs_top_$(call cbs_lower,$(corner)).spef;)
	@mv $@.new $@
	@ls $(CBS_HANDOFF)

# Sessions, run side by side from the rule above
CBS_VIEWS_WRITTEN = $(CBS_VIEWS_WORK)/cbs_top_abstract.lef $(CBS_HANDOFF)/cbs_top_func.sdc \
                    $(CBS_HANDOFF)/cbs_top_shift.sdc $(foreach corner,ss tt ff,$(CBS_HANDOFF)/cbs_top_$(corner).lib)

.PHONY: views-write views-records views-check views-faults
views-write: $(CBS_VIEWS_WRITTEN)

$(CBS_VIEWS_WORK)/cbs_top_abstract.lef:
	@$(CBS_VIEWS_ENV) CBS_VIEW=lef CBS_CORNERS=SS $(CBS_VIEWS_TOOL) > $(CBS_VIEWS_WORK)/lef.log 2>&1 \
	  || { tail -20 $(CBS_VIEWS_WORK)/lef.log; exit 1; }

$(CBS_HANDOFF)/cbs_top_%.sdc:
	@$(CBS_VIEWS_ENV) CBS_VIEW=sdc CBS_MODE=$* CBS_CORNERS='$(CBS_CORNER_NAMES)' $(CBS_VIEWS_TOOL) > $(CBS_VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(CBS_VIEWS_WORK)/sdc_$*.log; exit 1; }
	@grep -h '^Mean clock arrival' $(CBS_VIEWS_WORK)/sdc_$*.log

$(CBS_HANDOFF)/cbs_top_%.lib: $(CBS_HANDOFF)/cbs_top_func.sdc
	@$(CBS_VIEWS_ENV) CBS_VIEW=liberty CBS_CORNERS=$(call cbs_upper,$*) $(CBS_VIEWS_TOOL) > $(CBS_VIEWS_WORK)/liberty_$*.log 2>&1 \
	  || { tail -20 $(CBS_VIEWS_WORK)/liberty_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views read back (outside CI)
# ----------------------------------------------------------------------------
# The abstract and the three models are read in one session. The netlist is
# timed with each mode's SDC and each corner's SPEF in a session of its own,
# and once more at each corner without driving cells, as the models were
# written, so that each port's slack can be set against the model's arcs.
# views-check reads the views in CBS_CHECK_HANDOFF, by default the ones
# that make views wrote.
CBS_CHECK_HANDOFF ?= $(CBS_HANDOFF)
CBS_CHECK_RECORDS ?= $(CBS_VIEWS_WORK)/records
CBS_VIEWS_LIBS     = $(CBS_VIEWS_WORK)/libraries
CBS_VIEWS_TIMED    = $(foreach run,func shift model,$(foreach corner,ss tt ff,$(CBS_CHECK_RECORDS)/time_$(run)_$(corner).txt))

# OpenSTA passes no rising edge through an ICG whose clock arcs carry the
# condition below once SE is held at 1, which leaves every register behind a
# clock gate untimed in mode shift. The read-back takes copies without it,
# as sign-off's timing does.
$(CBS_VIEWS_LIBS)/%.lib: $(CBS_NLDM)/%.lib
	@mkdir -p $(@D)
	@grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "views: no clock gate condition in $<"; exit 1; }
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

views-records: $(CBS_CHECK_RECORDS)/read.txt $(CBS_VIEWS_TIMED)

$(CBS_CHECK_RECORDS)/read.txt:
	@mkdir -p $(@D)
	@CBS_HANDOFF=$(abspath $(CBS_CHECK_HANDOFF)) CBS_RECORDS=$@ CBS_TECH_LEF=$(CBS_TECH_LEF) \
	  openroad -no_splash -threads 1 -exit flow/views_read.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -5 $(@:.txt=.log); echo "views: read-back session failed"; }

$(CBS_CHECK_RECORDS)/cbs_top_model.sdc:
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $(CBS_CHECK_HANDOFF)/cbs_top_func.sdc > $@

# A session that fails leaves its records unfinished, which the check counts
$(CBS_CHECK_RECORDS)/time_%.txt: $(CBS_CHECK_RECORDS)/cbs_top_model.sdc \
                                 $(foreach corner,$(CBS_CORNER_NAMES),$(foreach vt,RVT LVT SLVT,$(CBS_VIEWS_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	@run=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  sdc=$(CBS_CHECK_HANDOFF)/cbs_top_$$run.sdc; [ $$run = model ] && sdc=$(CBS_CHECK_RECORDS)/cbs_top_model.sdc; \
	  CBS_RECORDS=$@ CBS_NETLIST=$(CBS_CHECK_HANDOFF)/cbs_top.v CBS_SDC=$$sdc CBS_SPEF=$(CBS_CHECK_HANDOFF)/cbs_top_$$corner.spef \
	  CBS_LIBS='$(call cbs_corner_libs,$(call cbs_upper,$(word 2,$(subst _, ,$*))),$(CBS_VIEWS_LIBS))' \
	  sta -no_splash -threads 1 -exit flow/views_time.tcl > $(@:.txt=.log) 2>&1 \
	  || { grep -h '^Error' $(@:.txt=.log) | head -3; echo "views: timing session $* failed"; }

CBS_VIEWS_CHECK = python3 flow/views_check.py $(CBS_CHECK_HANDOFF) $(CBS_CHECK_RECORDS) $(CBS_SIGNOFF_REPORT) \
                  $(CBS_SIGNOFF_SPEF) $(CBS_FINAL)/cbs_top.def

views-check: $(CBS_SIGNOFF_REPORT)
	@rm -rf $(CBS_CHECK_RECORDS)
	@$(MAKE) --no-print-directory -j$(CBS_VIEWS_JOBS) views-records
	@$(CBS_VIEWS_CHECK)

$(CBS_BUILD)/views.pass: $(CBS_HANDOFF)/cbs_top.lef $(CBS_SIGNOFF_REPORT) flow/views_read.tcl flow/views_time.tcl flow/views_check.py
	@rm -f $@
	@$(MAKE) --no-print-directory views-check > $(CBS_BUILD)/views_check.log 2>&1 || { cat $(CBS_BUILD)/views_check.log; exit 1; }
	@grep -v '^liberty arc\|^gds\|^lef\|^sdc\|^provenance\|^sign-off' $(CBS_BUILD)/views_check.log
	@touch $@

views: $(CBS_BUILD)/views.pass

# The check must fail on each planted fault and name it: a truncated model,
# the flow's own extraction in place of sign-off's, and a sourced file in an
# SDC
CBS_VIEWS_FAULTS := liberty spef sdc

views-faults: $(CBS_BUILD)/views.pass
	@for fault in $(CBS_VIEWS_FAULTS); do \
	  folder=$(CBS_VIEWS_WORK)/faults/$$fault; rm -rf $$folder; mkdir -p $$folder; \
	  cp -r $(CBS_HANDOFF) $$folder/handoff; \
	  case $$fault in \
	    liberty) head -c 300000 $(CBS_HANDOFF)/cbs_top_ss.lib > $$folder/handoff/cbs_top_ss.lib; \
	             expect='read.txt: .*cbs_top_ss.lib' ;; \
	    spef)    cp $(ORFS_RESULTS)/6_final.spef $$folder/handoff/cbs_top_ss.spef; \
	             expect='cbs_top_ss.spef differs' ;; \
	    sdc)     echo 'source /opt/signoff/sdc.tcl' >> $$folder/handoff/cbs_top_func.sdc; \
	             expect="cbs_top_func.sdc: 'source'" ;; \
	  esac; \
	  if $(MAKE) --no-print-directory views-check CBS_CHECK_HANDOFF=$$folder/handoff CBS_CHECK_RECORDS=$$folder/records \
	       > $$folder/check.log 2>&1; then echo "views-faults: the check passed with fault $$fault"; exit 1; fi; \
	  grep -E "^MISS .*($$expect)" $$folder/check.log | head -3 | sed "s/^/views-faults: $$fault: /"; \
	  grep -qE "^MISS .*($$expect)" $$folder/check.log || { echo "views-faults: fault $$fault not named"; exit 1; }; \
	done
	@echo "views-faults: every planted fault was caught"

# ----------------------------------------------------------------------------
# Worst paths of the hand-off netlist
# ----------------------------------------------------------------------------
# Ten worst setup paths at SS in func, five in shift, ten worst hold paths at
# FF in func, each with its class, from the views and the sign-off parasitics.
CBS_PATHS := $(CBS_BUILD)/worst_paths

.PHONY: worst-paths
worst-paths: $(CBS_HANDOFF)/cbs_top.lef
	@rm -rf $(CBS_PATHS) && mkdir -p $(CBS_PATHS)
	@for run in func_ss_max_10 shift_ss_max_5 func_ff_min_10; do \
	  set -- $$(echo $$run | tr _ ' '); \
	  CBS_PATHS=$(CBS_PATHS)/$$run.txt CBS_PATH_DELAY=$$3 CBS_PATH_COUNT=$$4 \
	    CBS_NETLIST=$(CBS_HANDOFF)/cbs_top.v CBS_SDC=$(CBS_HANDOFF)/cbs_top_$$1.sdc CBS_SPEF=$(CBS_HANDOFF)/cbs_top_$$2.spef \
	    CBS_LIBS="$$(case $$2 in ss) echo '$(call cbs_corner_libs,SS,$(CBS_VIEWS_LIBS))';; ff) echo '$(call cbs_corner_libs,FF,$(CBS_VIEWS_LIBS))';; esac)" \
	    sta -no_splash -threads 1 -exit flow/worst_paths.tcl > $(CBS_PATHS)/$$run.log 2>&1 \
	    || { tail -5 $(CBS_PATHS)/$$run.log; exit 1; }; \
	  python3 scripts/worst_paths.py $(CBS_PATHS)/$$run.txt $$4 "$$1 $$2 $$3" > $(CBS_PATHS)/$$run.rst || exit 1; \
	done
	@cat $(CBS_PATHS)/*.rst

# Clock insertion by level at each corner, in mode func
.PHONY: clock-levels
clock-levels: $(CBS_HANDOFF)/cbs_top.lef
	@mkdir -p $(CBS_PATHS)
	@for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  CBS_NETLIST=$(CBS_HANDOFF)/cbs_top.v CBS_SDC=$(CBS_HANDOFF)/cbs_top_func.sdc CBS_SPEF=$(CBS_HANDOFF)/cbs_top_$$lower.spef \
	    CBS_LIBS="$$(case $$corner in SS) echo '$(call cbs_corner_libs,SS,$(CBS_VIEWS_LIBS))';; TT) echo '$(call cbs_corner_libs,TT,$(CBS_VIEWS_LIBS))';; FF) echo '$(call cbs_corner_libs,FF,$(CBS_VIEWS_LIBS))';; esac)" \
	    sta -no_splash -threads 1 -exit flow/clock_levels.tcl > $(CBS_PATHS)/clock_$$lower.log 2>&1 \
	    || { tail -5 $(CBS_PATHS)/clock_$$lower.log; exit 1; }; \
	  echo "$$corner:"; python3 scripts/clock_levels.py $(CBS_PATHS)/clock_$$lower.log || exit 1; \
	done

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------
CBS_HOLD_DB ?= 6_final

.PHONY: hold-classes
hold-classes:
	@$(ORFS) RUN_SCRIPT=$(CBS_ROOT)/flow/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes_$(CBS_HOLD_DB) \
	  CBS_HOLD_DB=$(CBS_HOLD_DB) run > $(CBS_BUILD)/hold_classes_$(CBS_HOLD_DB).log 2>&1 \
	  || { tail -20 $(CBS_BUILD)/hold_classes_$(CBS_HOLD_DB).log; exit 1; }
	@grep -h '^Hold buffers' $(CBS_BUILD)/hold_classes_$(CBS_HOLD_DB).log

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
final: $(CBS_FINAL)/cbs_top.def
views: $(CBS_HANDOFF)/cbs_top.lef
equiv: $(CBS_BUILD)/equiv.pass

signoff-early: $(CBS_BUILD)/placed.def
	signoff run signoff/cbs.toml --early $(CBS_BUILD)/placed.def

check-layout: $(CBS_BUILD)/placed.def
	@CBS_PLACED_DEF=$(CBS_BUILD)/placed.def CBS_VIEWS=$(CBS_VIEWS) \
	  openroad -no_splash -exit scripts/check_layout.tcl > $(CBS_BUILD)/check_layout.log 2>&1 \
	  || { grep -h '^FAIL\|^Error\|^check_layout' $(CBS_BUILD)/check_layout.log; exit 1; }
	@grep -h '^PASS\|^check_layout' $(CBS_BUILD)/check_layout.log

ci-flow: place equiv signoff-early check-layout

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# The placed checks and the layout check must each fail on their planted
# faults, and name every one of them.
CBS_PLACED_FAULTS = 'has orientation R90' 'is not on a POWER net' 'in_spare.*matches nothing' \
                    'unconstrained endpoint rpt_valid'
CBS_LAYOUT_FAULTS = macro_orientation macro_pins_on_m4_tracks gram_banks keepout_cells pin_sides scan_chains \
                    lane_memories

flow-faults: $(CBS_BUILD)/placed.def
	@mkdir -p $(CBS_BUILD)/faults
	@! $(CBS_PLACED_RUN) RUN_LOG_NAME_STEM=placed_faults CBS_CONSTRAINTS=constraints/cbs_func.sdc \
	  CBS_PLACED=$(abspath $(CBS_BUILD))/faults/placed CBS_PLACED_FAULTS=tests/cases/layout/placed_faults.tcl \
	  run > $(CBS_BUILD)/faults/placed.log 2>&1
	@for fault in $(CBS_PLACED_FAULTS); do \
	  grep -q "^Placed fault: .*$$fault" $(CBS_BUILD)/faults/placed.log || { echo "placed check missed: $$fault"; exit 1; }; \
	done
	@! CBS_PLACED_DEF=$(CBS_BUILD)/placed.def CBS_VIEWS=$(CBS_VIEWS) CBS_LAYOUT_FAULTS=tests/cases/layout/check_layout_faults.tcl \
	  openroad -no_splash -exit scripts/check_layout.tcl > $(CBS_BUILD)/faults/check_layout.log 2>&1
	@for rule in $(CBS_LAYOUT_FAULTS); do \
	  grep -q "^FAIL $$rule " $(CBS_BUILD)/faults/check_layout.log || { echo "layout check missed: $$rule"; exit 1; }; \
	done
	@echo "flow-faults: every planted fault was caught"

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
picture: doc/cbs_layout.png

$(CBS_STAMPS)/picture.sha: $(CBS_FINAL)/cbs_top.def FORCE
	$(call content_stamp,$(CBS_FINAL)/cbs_top.def flow/picture.tcl,)

# Placement only, with the cells coloured by unit and the macros labelled
doc/cbs_layout.png: $(CBS_STAMPS)/picture.sha
	@rm -f $@
	@CBS_LEFS="$(CBS_LEFS)" CBS_LAYOUT_DEF=$(CBS_FINAL)/cbs_top.def CBS_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture.tcl > $(CBS_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(CBS_BUILD)/picture.log; exit 1; }
	@! grep -h '^\[ERROR' $(CBS_BUILD)/picture.log
	@test -s $@ || { echo "no picture written"; exit 1; }
	@grep -h '^Picture cells' $(CBS_BUILD)/picture.log
