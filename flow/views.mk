# ============================================================================
# views.mk : hand-off views, their read-back, reports and the layout picture
# ============================================================================
# Included by the top Makefile after flow/flow.mk, from the repository root,
# with the level setting in the environment.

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
CBS_SIGNOFF_RUN    ?= build/signoff/$(CBS_LEVEL)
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

CBS_VIEWS_ENV     = CBS_ROOT=$(CBS_ROOT) CBS_LEFS='$(CBS_LEFS)' CBS_DEF=$(abspath $(CBS_FINAL))/$(CBS_TOP).def \
                    CBS_HANDOFF=$(abspath $(CBS_HANDOFF)) CBS_VIEWS_WORK=$(CBS_VIEWS_WORK) \
                    $(foreach corner,$(CBS_CORNER_NAMES),CBS_LIBS_$(corner)='$(call cbs_corner_libs,$(corner),$(CBS_NLDM))' \
                      CBS_SPEF_$(corner)=$(abspath $(CBS_SIGNOFF_SPEF))/$(corner).spef)
CBS_VIEWS_TOOL    = $(PNR) -no_splash -threads 1 -exit $(CBS_ROOT)/flow/views.tcl

# The views need the sign-off run's extraction, which make does not build
$(CBS_SIGNOFF_SPEF)/%.spef:
	@echo "views: no sign-off extraction $@; run 'make signoff-full' first"; exit 1

$(CBS_SIGNOFF_REPORT):
	@echo "views: no sign-off report $@; run 'make signoff-full' first"; exit 1

$(CBS_STAMPS)/views.sha: $(CBS_FINAL)/$(CBS_TOP).def $(CBS_SIGNOFF_SPEFS) FORCE
	$(call content_stamp,$(CBS_FINAL)/$(CBS_TOP).def $(CBS_SIGNOFF_SPEFS) flow/views.tcl flow/views_lef.py $(CBS_SDC) $(CBS_MONITOR_VIEWS),)

$(CBS_HANDOFF)/$(CBS_TOP).lef: $(CBS_STAMPS)/views.sha
	@rm -rf $(CBS_HANDOFF) $(CBS_VIEWS_WORK) && mkdir -p $(CBS_HANDOFF) $(CBS_VIEWS_WORK)
	@echo "views: $(CBS_HANDOFF)"
	@$(MAKE) --no-print-directory -j$(CBS_VIEWS_JOBS) views-write
	@python3 flow/views_lef.py $(CBS_VIEWS_WORK)/$(CBS_TOP)_abstract.lef $(CBS_VIEWS_WORK)/$(CBS_TOP)_straps.txt $@.new
	@cp $(CBS_FINAL)/$(CBS_TOP).v $(CBS_FINAL)/$(CBS_TOP).gds $(CBS_MONITOR_VIEWS) $(CBS_HANDOFF)/
	@$(foreach corner,$(CBS_CORNER_NAMES),cp $(CBS_SIGNOFF_SPEF)/$(corner).spef $(CBS_HANDOFF)/$(CBS_TOP)_$(call cbs_lower,$(corner)).spef;)
	@mv $@.new $@
	@ls $(CBS_HANDOFF)

# Sessions, run side by side from the rule above
CBS_VIEWS_WRITTEN = $(CBS_VIEWS_WORK)/$(CBS_TOP)_abstract.lef $(CBS_HANDOFF)/$(CBS_TOP)_func.sdc \
                    $(CBS_HANDOFF)/$(CBS_TOP)_shift.sdc $(foreach corner,ss tt ff,$(CBS_HANDOFF)/$(CBS_TOP)_$(corner).lib)

.PHONY: views-write views-records views-check views-faults
views-write: $(CBS_VIEWS_WRITTEN)

$(CBS_VIEWS_WORK)/$(CBS_TOP)_abstract.lef:
	@$(CBS_VIEWS_ENV) CBS_VIEW=lef CBS_CORNERS=SS $(CBS_VIEWS_TOOL) > $(CBS_VIEWS_WORK)/lef.log 2>&1 \
	  || { tail -20 $(CBS_VIEWS_WORK)/lef.log; exit 1; }

$(CBS_HANDOFF)/$(CBS_TOP)_%.sdc:
	@$(CBS_VIEWS_ENV) CBS_VIEW=sdc CBS_MODE=$* CBS_CORNERS='$(CBS_CORNER_NAMES)' $(CBS_VIEWS_TOOL) > $(CBS_VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(CBS_VIEWS_WORK)/sdc_$*.log; exit 1; }
	@grep -h '^Mean clock arrival' $(CBS_VIEWS_WORK)/sdc_$*.log

$(CBS_HANDOFF)/$(CBS_TOP)_%.lib: $(CBS_HANDOFF)/$(CBS_TOP)_func.sdc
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

$(CBS_CHECK_RECORDS)/$(CBS_TOP)_model.sdc:
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $(CBS_CHECK_HANDOFF)/$(CBS_TOP)_func.sdc > $@

# A session that fails leaves its records unfinished, which the check counts
$(CBS_CHECK_RECORDS)/time_%.txt: $(CBS_CHECK_RECORDS)/$(CBS_TOP)_model.sdc \
                                 $(foreach corner,$(CBS_CORNER_NAMES),$(foreach vt,RVT LVT SLVT,$(CBS_VIEWS_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	@run=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  sdc=$(CBS_CHECK_HANDOFF)/$(CBS_TOP)_$$run.sdc; [ $$run = model ] && sdc=$(CBS_CHECK_RECORDS)/$(CBS_TOP)_model.sdc; \
	  CBS_RECORDS=$@ CBS_NETLIST=$(CBS_CHECK_HANDOFF)/$(CBS_TOP).v CBS_SDC=$$sdc CBS_SPEF=$(CBS_CHECK_HANDOFF)/$(CBS_TOP)_$$corner.spef \
	  CBS_LIBS='$(call cbs_corner_libs,$(call cbs_upper,$(word 2,$(subst _, ,$*))),$(CBS_VIEWS_LIBS))' \
	  sta -no_splash -threads 1 -exit flow/views_time.tcl > $(@:.txt=.log) 2>&1 \
	  || { grep -h '^Error' $(@:.txt=.log) | head -3; echo "views: timing session $* failed"; }

CBS_VIEWS_CHECK = python3 flow/views_check.py $(CBS_CHECK_HANDOFF) $(CBS_CHECK_RECORDS) $(CBS_SIGNOFF_REPORT) \
                  $(CBS_SIGNOFF_SPEF) $(CBS_FINAL)/$(CBS_TOP).def

views-check: $(CBS_SIGNOFF_REPORT)
	@rm -rf $(CBS_CHECK_RECORDS)
	@$(MAKE) --no-print-directory -j$(CBS_VIEWS_JOBS) views-records
	@$(CBS_VIEWS_CHECK)

$(CBS_BUILD)/views.pass: $(CBS_HANDOFF)/$(CBS_TOP).lef $(CBS_SIGNOFF_REPORT) flow/views_read.tcl flow/views_time.tcl flow/views_check.py
	@rm -f $@
	@$(MAKE) --no-print-directory views-check > $(CBS_BUILD)/views_check.log 2>&1 || { cat $(CBS_BUILD)/views_check.log; exit 1; }
	@grep -v '^liberty arc\|^gds\|^lef\|^sdc\|^provenance\|^sign-off' $(CBS_BUILD)/views_check.log
	@touch $@

views: $(CBS_BUILD)/views.pass

# Spare cell list, for a level that carries spare cells (CBS_SPARE_LIST). It
# is written after the abstract, whose rule empties the hand-off folder.
ifeq ($(CBS_SPARE_LIST),1)
views: $(CBS_HANDOFF)/$(CBS_TOP)_spares.csv

$(CBS_HANDOFF)/$(CBS_TOP)_spares.csv: $(CBS_HANDOFF)/$(CBS_TOP).lef scripts/spare_list.py
	@python3 scripts/spare_list.py $(CBS_FINAL)/$(CBS_TOP).def $@ $(addprefix --lef ,$(CBS_LEFS)) | tail -1
endif

# A spare whose state cannot be decided must stop the list
.PHONY: spare-list-bad
spare-list-bad:
	@mkdir -p $(CBS_BUILD)
	@python3 scripts/spare_list.py tests/cases/spare_list/good.def $(CBS_BUILD)/spare_list_good.csv $(addprefix --lef ,$(CBS_LEFS)) > /dev/null
	@! python3 scripts/spare_list.py tests/cases/spare_list/mixed_inputs.def $(CBS_BUILD)/spare_list_bad.csv \
	  $(addprefix --lef ,$(CBS_LEFS)) > $(CBS_BUILD)/spare_list_bad.log 2>&1 || { echo "spare-list-bad: an undecided spare passed"; exit 1; }
	@grep -q 'undecided spare_000_nand2_0' $(CBS_BUILD)/spare_list_bad.log || { cat $(CBS_BUILD)/spare_list_bad.log; exit 1; }
	@echo "spare-list-bad: an undecided spare stops the list"

# The check must fail on each planted fault and name it: a truncated model,
# the flow's own extraction in place of sign-off's, a sourced file in an SDC,
# and an abstract with its width and height swapped
CBS_VIEWS_FAULTS := liberty spef sdc outline

views-faults: $(CBS_BUILD)/views.pass
	@for fault in $(CBS_VIEWS_FAULTS); do \
	  folder=$(CBS_VIEWS_WORK)/faults/$$fault; rm -rf $$folder; mkdir -p $$folder; \
	  cp -r $(CBS_HANDOFF) $$folder/handoff; \
	  case $$fault in \
	    liberty) head -c 300000 $(CBS_HANDOFF)/$(CBS_TOP)_ss.lib > $$folder/handoff/$(CBS_TOP)_ss.lib; \
	             expect='read.txt: .*$(CBS_TOP)_ss.lib' ;; \
	    spef)    cp $(ORFS_RESULTS)/6_final.spef $$folder/handoff/$(CBS_TOP)_ss.spef; \
	             expect='$(CBS_TOP)_ss.spef differs' ;; \
	    sdc)     echo 'source /opt/signoff/sdc.tcl' >> $$folder/handoff/$(CBS_TOP)_func.sdc; \
	             expect="$(CBS_TOP)_func.sdc: 'source'" ;; \
	    outline) sed -E 's/^(  SIZE )([0-9.]+) BY ([0-9.]+) ;/\1\3 BY \2 ;/' $(CBS_HANDOFF)/$(CBS_TOP).lef \
	               > $$folder/handoff/$(CBS_TOP).lef; \
	             expect='lef: size' ;; \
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
worst-paths: $(CBS_HANDOFF)/$(CBS_TOP).lef
	@rm -rf $(CBS_PATHS) && mkdir -p $(CBS_PATHS)
	@for run in func_ss_max_10 shift_ss_max_5 func_ff_min_10; do \
	  set -- $$(echo $$run | tr _ ' '); \
	  CBS_PATHS=$(CBS_PATHS)/$$run.txt CBS_PATH_DELAY=$$3 CBS_PATH_COUNT=$$4 \
	    CBS_NETLIST=$(CBS_HANDOFF)/$(CBS_TOP).v CBS_SDC=$(CBS_HANDOFF)/$(CBS_TOP)_$$1.sdc CBS_SPEF=$(CBS_HANDOFF)/$(CBS_TOP)_$$2.spef \
	    CBS_LIBS="$$(case $$2 in ss) echo '$(call cbs_corner_libs,SS,$(CBS_VIEWS_LIBS))';; ff) echo '$(call cbs_corner_libs,FF,$(CBS_VIEWS_LIBS))';; esac)" \
	    sta -no_splash -threads 1 -exit flow/worst_paths.tcl > $(CBS_PATHS)/$$run.log 2>&1 \
	    || { tail -5 $(CBS_PATHS)/$$run.log; exit 1; }; \
	  python3 scripts/worst_paths.py $(CBS_PATHS)/$$run.txt $$4 "$$1 $$2 $$3" > $(CBS_PATHS)/$$run.rst || exit 1; \
	done
	@cat $(CBS_PATHS)/*.rst

# Setup paths at SS in func by class of the closure plan: every endpoint
# under 60 ps and every port path, from the views and the sign-off parasitics
.PHONY: class-paths
class-paths: $(CBS_HANDOFF)/$(CBS_TOP).lef
	@mkdir -p $(CBS_PATHS)
	@CBS_PATHS=$(CBS_PATHS)/class_func_ss.txt CBS_SLACK_MAX=60 \
	  CBS_NETLIST=$(CBS_HANDOFF)/$(CBS_TOP).v CBS_SDC=$(CBS_HANDOFF)/$(CBS_TOP)_func.sdc CBS_SPEF=$(CBS_HANDOFF)/$(CBS_TOP)_ss.spef \
	  CBS_LIBS='$(call cbs_corner_libs,SS,$(CBS_VIEWS_LIBS))' \
	  sta -no_splash -threads 1 -exit flow/class_paths.tcl > $(CBS_PATHS)/class_func_ss.log 2>&1 \
	  || { tail -5 $(CBS_PATHS)/class_func_ss.log; exit 1; }
	@python3 scripts/path_classes.py $(CBS_PATHS)/class_func_ss.txt "func ss, endpoints under 60 ps" \
	  > $(CBS_PATHS)/class_func_ss.rst
	@cat $(CBS_PATHS)/class_func_ss.rst

# Clock insertion by level at each corner, in mode func
.PHONY: clock-levels
clock-levels: $(CBS_HANDOFF)/$(CBS_TOP).lef \
              $(foreach corner,$(CBS_CORNER_NAMES),$(foreach vt,RVT LVT SLVT,$(CBS_VIEWS_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	@mkdir -p $(CBS_PATHS)
	@for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  CBS_NETLIST=$(CBS_HANDOFF)/$(CBS_TOP).v CBS_SDC=$(CBS_HANDOFF)/$(CBS_TOP)_func.sdc CBS_SPEF=$(CBS_HANDOFF)/$(CBS_TOP)_$$lower.spef \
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
# Layout picture
# ----------------------------------------------------------------------------
picture: $(CBS_PICTURE)

$(CBS_STAMPS)/picture.sha: $(CBS_FINAL)/$(CBS_TOP).def FORCE
	$(call content_stamp,$(CBS_FINAL)/$(CBS_TOP).def flow/picture.tcl,)

# Placement only, with the cells coloured by unit and the macros labelled
$(CBS_PICTURE): $(CBS_STAMPS)/picture.sha
	@rm -f $@
	@CBS_LEFS="$(CBS_LEFS)" CBS_LAYOUT_DEF=$(CBS_FINAL)/$(CBS_TOP).def CBS_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -threads 1 -exit flow/picture.tcl > $(CBS_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(CBS_BUILD)/picture.log; exit 1; }
	@! grep -h '^\[ERROR' $(CBS_BUILD)/picture.log
	@test -s $@ || { echo "no picture written"; exit 1; }
	@grep -h '^Picture cells' $(CBS_BUILD)/picture.log

# ----------------------------------------------------------------------------
# ECO cells picture
# ----------------------------------------------------------------------------
# Cells that an ECO level added and removed, drawn over its start level's
# placement. Neither DEF is built here, because each one is a full run.
CBS_ECO_PICTURE := doc/$(CBS_LEVEL)_eco_cells.png

.PHONY: eco-picture
eco-picture:
	@[ -n "$(CBS_ECO_BASE)" ] || { echo "eco-picture: level $(CBS_LEVEL) is not made as an ECO"; exit 1; }
	@for def in $(CBS_ECO_START_DEF) $(CBS_FINAL)/$(CBS_TOP).def; do \
	  test -s $$def || { echo "eco-picture: no $$def"; exit 1; }; \
	done
	@rm -f $(CBS_ECO_PICTURE)
	@$(PYTHON_EXE) scripts/eco_picture.py $(CBS_ECO_START_DEF) $(CBS_FINAL)/$(CBS_TOP).def $(CBS_ECO_PICTURE) \
	  $(CBS_LEVEL) $(CBS_ECO_BASE) $(CBS_LEFS)
	@test -s $(CBS_ECO_PICTURE) || { echo "eco-picture: no picture written"; exit 1; }

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
# Generated from the final DEF for the integration notes. The three-lane
# table keeps its released name.
CBS_PIN_TABLE := $(if $(filter cbs,$(CBS_LEVEL)),doc/pins.rst,doc/pins_$(CBS_LEVEL).rst)

.PHONY: pin-table
pin-table: $(CBS_PIN_TABLE)

$(CBS_PIN_TABLE): $(CBS_FINAL)/$(CBS_TOP).def scripts/pin_table.py
	@python3 scripts/pin_table.py $< $@
