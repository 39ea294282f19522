# ============================================================================
# lockstep.mk : lock-step run of cbs4_top against cbs4_lp_top
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
LOCKSTEP_BUILD      ?= build/lockstep
LOCKSTEP_RTL_DIR    ?= rtl
LOCKSTEP_SEEDS      ?= 1 2 3
LOCKSTEP_RUNS       ?= workload $(addprefix seed,$(LOCKSTEP_SEEDS))
LOCKSTEP_FOURSTATE  ?= workload seed1
LOCKSTEP_TIMEOUT    ?= 300
LOCKSTEP_BAD_PATCH  := tests/cases/lockstep_table_gate_miss.patch

# Start state of the simulator. rpt_data between words comes from registers
# without reset, which a random start state fills differently in the two
# instances, so both start at zero.
LOCKSTEP_INIT       ?= 0
LOCKSTEP_INIT_SEED  ?= 7

LOCKSTEP_KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LOCKSTEP_MODELS      = views/margin_monitor_stim_pkg.sv views/margin_monitor.v \
                       views/fakeram7_64x256.v views/fakeram_256x64.v views/fakeram7_256x32.v \
                       $(LOCKSTEP_KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                       $(LOCKSTEP_KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

include tools/lockstep.mk

.PHONY: lockstep lockstep-bad lockstep-fourstate

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
# $(1) is the RTL folder and $(2) the work folder. Every RTL file goes in
# but the speed grade's wrapper.
define lockstep_list
	@rm -rf $(2) && mkdir -p $(2)
	@test -f $(1)/cbs4_lp_top.sv || { echo "lockstep: FAIL, no $(1)/cbs4_lp_top.sv"; exit 1; }
	@{ echo $(LOCKSTEP_MODELS) $(1)/cbs_pkg.sv; ls $(1)/*.sv | grep -v -e '/cbs_pkg.sv$$' -e '/cbs4_fast_top.sv$$'; \
	   echo tb/cbs_lockstep_tb.sv; } | tr ' ' '\n' > $(2)/files.f
endef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(1) is the work folder, $(2) the run command and $(3) the runs, which go
# side by side with $(4) = "&" and one after the other otherwise. Each run
# writes $(1)/RUN.log and its exit status to $(1)/RUN.status.
define lockstep_runs
	@for run in $(3); do \
	  case $$run in \
	    workload) options="+test=workload";; \
	    seed*)    options="+test=random +seed=$${run#seed}";; \
	  esac; \
	  { $(2) $$options > $(1)/$$run.log 2>&1; echo $$? > $(1)/$$run.status; } $(4) \
	done; wait
endef

# A run passes on exit 0 with its pass line and without an error line
define lockstep_verdict
	@failed=0; for run in $(2); do \
	  log=$(1)/$$run.log; status=$$(cat $(1)/$$run.status); \
	  if [ "$$status" = 0 ] && grep -q '^LOCKSTEP PASS' $$log \
	     && ! grep -q -e 'LOCKSTEP FAIL' -e 'LOCKSTEP MISMATCH' -e 'Error' -e 'ERROR' $$log; then \
	    grep '^LOCKSTEP PASS' $$log; \
	  else \
	    grep -h -m 3 -e 'LOCKSTEP' -e 'Error' -e 'ERROR' $$log; \
	    echo "lockstep: FAIL, run $$run (exit $$status), see $$log"; failed=1; \
	  fi; \
	done; exit $$failed
endef

lockstep:
	$(call lockstep_list,$(LOCKSTEP_RTL_DIR),$(LOCKSTEP_BUILD)/good)
	$(call lockstep_build,$(LOCKSTEP_BUILD)/good,yes)
	$(call lockstep_runs,$(LOCKSTEP_BUILD)/good,$(call lockstep_command,$(LOCKSTEP_BUILD)/good),$(LOCKSTEP_RUNS),&)
	$(call lockstep_verdict,$(LOCKSTEP_BUILD)/good,$(LOCKSTEP_RUNS))

# Four states: an unknown value on one side only is a mismatch too
lockstep-fourstate:
	$(call lockstep_list,$(LOCKSTEP_RTL_DIR),$(LOCKSTEP_BUILD)/fourstate)
	$(call lockstep_runs,$(LOCKSTEP_BUILD)/fourstate,$(call lockstep_fourstate_command,$(LOCKSTEP_BUILD)/fourstate),$(LOCKSTEP_FOURSTATE),;)
	$(call lockstep_verdict,$(LOCKSTEP_BUILD)/fourstate,$(LOCKSTEP_FOURSTATE))

# ----------------------------------------------------------------------------
# Bad copy
# ----------------------------------------------------------------------------
# The RTL copy whose table gate misses fetches must fail the lock-step with
# a mismatch in at least one run, and no run may end for another reason.
lockstep-bad:
	@rm -rf $(LOCKSTEP_BUILD)/bad && mkdir -p $(LOCKSTEP_BUILD)/bad
	@cp -r $(LOCKSTEP_RTL_DIR) $(LOCKSTEP_BUILD)/bad/rtl
	@patch -s -p1 -d $(LOCKSTEP_BUILD)/bad < $(LOCKSTEP_BAD_PATCH)
	$(call lockstep_list,$(LOCKSTEP_BUILD)/bad/rtl,$(LOCKSTEP_BUILD)/bad/work)
	$(call lockstep_build,$(LOCKSTEP_BUILD)/bad/work,no)
	$(call lockstep_runs,$(LOCKSTEP_BUILD)/bad/work,$(call lockstep_command,$(LOCKSTEP_BUILD)/bad/work),$(LOCKSTEP_RUNS),&)
	@caught=0; for run in $(LOCKSTEP_RUNS); do \
	  log=$(LOCKSTEP_BUILD)/bad/work/$$run.log; status=$$(cat $(LOCKSTEP_BUILD)/bad/work/$$run.status); \
	  if [ "$$status" != 0 ] && grep -q 'LOCKSTEP MISMATCH' $$log; then \
	    grep -h -m 1 'LOCKSTEP MISMATCH' $$log | sed 's/^.*LOCKSTEP MISMATCH/LOCKSTEP MISMATCH/'; caught=1; \
	  elif [ "$$status" = 0 ] && grep -q '^LOCKSTEP PASS' $$log; then \
	    grep '^LOCKSTEP PASS' $$log; \
	  else \
	    grep -h -m 3 -e 'LOCKSTEP' -e 'Error' $$log; \
	    echo "lockstep-bad: FAIL, run $$run ended without a verdict (exit $$status), see $$log"; exit 1; \
	  fi; \
	done; \
	if [ $$caught = 1 ]; then echo "lockstep-bad: the missed table fetch is caught"; \
	else echo "lockstep-bad: FAIL, every run passed on the copy whose table gate misses fetches"; exit 1; fi
