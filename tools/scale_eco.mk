# ============================================================================
# scale_eco.mk : cut patch of the zero-scale check, trial and ECO
# ============================================================================
# Included after flow/flow.mk and tools/tools.mk, which give CBS_LEFS,
# CBS_LIBS, PNR and EQUIVALENCE.

SCALE_THREADS ?= 4
SCALE_TOP     := cbs4_top
SCALE_START   ?= build/cbs4_rank_eco/synth/$(SCALE_TOP).v
SCALE_TARGET  ?= build/cbs4_scale_eco/synth/$(SCALE_TOP).v
SCALE_TRIAL   ?= build/scale_trial/trial
SCALE_BASE    ?= build/cbs4_rank_spare/orfs/results/asap7/cbs4_rank_spare/base/6_final.odb
SCALE_ECO     ?= build/cbs4_scale_eco/eco
SCALE_CELLS    = $(filter-out %margin_monitor_ss.lib %fakeram7_64x256.lib %fakeram_256x64.lib %fakeram7_256x32.lib,$(CBS_LIBS))
SCALE_CUT      = CBS_TOP=$(SCALE_TOP) CBS_LEFS='$(CBS_LEFS)' CBS_LIBS='$(CBS_LIBS)' CBS_PERIOD=889 \
                 $(PNR) -no_init -threads $(SCALE_THREADS) -exit flow/scale_cut.tcl

.PHONY: scale-trial scale-screen scale-equiv scale-eco

# ----------------------------------------------------------------------------
# Trial on the start netlist: new cells, timing estimate
# ----------------------------------------------------------------------------
# The start netlist is taken as it stands, so that no level's synthesis
# rule runs from here
$(SCALE_TRIAL)/patched.v: $(wildcard $(SCALE_START)) flow/scale_cut.tcl flow/scale_cut_procs.tcl flow/spare_mix.tcl
	@mkdir -p $(@D)
	@CBS_SCALE_MODE=trial CBS_SCALE_OUT=$(@D) CBS_SCALE_NETLIST=$(SCALE_START) CBS_SCALE_SDC=constraints/cbs_func.sdc \
	  $(SCALE_CUT) > $(@D)/cut.log 2>&1 || { tail -20 $(@D)/cut.log; exit 1; }
	@grep -h '^Scale cut: [0-9s]' $(@D)/cut.log

scale-trial: $(SCALE_TRIAL)/patched.v

# ----------------------------------------------------------------------------
# Random-state screen and proof against the target netlist
# ----------------------------------------------------------------------------
scale-screen: $(SCALE_TRIAL)/patched.v
	@python3 scripts/scale_screen.py $(SCALE_TARGET) $< --goals $(SCALE_TRIAL)/screen_goals.txt \
	  --lef $(CBS_LEFS) --lib $(SCALE_CELLS) > $(SCALE_TRIAL)/screen.log 2>&1 || { cat $(SCALE_TRIAL)/screen.log; exit 1; }
	@grep -v '^scale_screen:   ' $(SCALE_TRIAL)/screen.log

# The checker refuses links and inputs in its working folder, so it works in
# the real folder with its inputs one level down. Only exit 0 passes.
scale-equiv: $(SCALE_TRIAL)/patched.v
	@rm -rf $(SCALE_TRIAL)/equiv && mkdir -p $(SCALE_TRIAL)/equiv/in
	@python3 tools/drop_scan_out.py $(SCALE_TARGET) $(SCALE_TRIAL)/equiv/in/target.v $(SCALE_TOP)
	@python3 tools/drop_scan_out.py $< $(SCALE_TRIAL)/equiv/in/patched.v $(SCALE_TOP)
	@python3 tools/scale_equiv_job.py $(SCALE_TOP) $(SCALE_THREADS) $(CBS_LIBS) > $(SCALE_TRIAL)/equiv/job.yaml
	@cd $$(realpath $(SCALE_TRIAL)/equiv) && $(EQUIVALENCE) --config job.yaml > equiv.out 2>&1 \
	  || { tail -20 equiv.out; exit 1; }
	@grep -h 'Verdict' $(SCALE_TRIAL)/equiv/equiv.out | tail -1 | cut -c1-160

# ----------------------------------------------------------------------------
# ECO on the base database: each gate takes a spare
# ----------------------------------------------------------------------------
$(SCALE_ECO)/patched.def: $(wildcard $(SCALE_BASE)) flow/scale_cut.tcl flow/scale_cut_procs.tcl flow/spare_mix.tcl
	@mkdir -p $(@D)
	@CBS_SCALE_MODE=eco CBS_SCALE_OUT=$(@D) CBS_SCALE_BASE=$(SCALE_BASE) CBS_SCALE_SDC=constraints/cbs_func.sdc \
	  CBS_SCALE_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  $(SCALE_CUT) > $(@D)/cut.log 2>&1 || { tail -20 $(@D)/cut.log; exit 1; }
	@grep -h '^Scale cut: [0-9s]' $(@D)/cut.log

scale-eco: $(SCALE_ECO)/patched.def
