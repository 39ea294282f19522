# ============================================================================
# scale_eco.mk : start database and metal-only ECO stages
# ============================================================================
# Included by flow/flow.mk in place of the floorplan to final stages when the
# level setting names a start level and the metal-only method
# (CBS_ECO_FLOW = scale_eco). The start level's final database is rebuilt by
# its own make call, with its own settings.

CBS_ECO_START        := build/$(CBS_ECO_BASE)
CBS_ECO_START_DEF    := $(CBS_ECO_START)/final/$(CBS_TOP).def
CBS_ECO_START_SYNTH  := $(CBS_ECO_START)/synth/$(CBS_TOP).v
CBS_ECO_WORK         := $(CBS_BUILD)/eco
CBS_EARLY            := $(CBS_NETLIST)
CBS_EQUIV_NETLIST    := $(CBS_NETLIST)

.PHONY: eco-start eco-front eco-ci

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
eco-start:
	@env -u MAKEFLAGS $(MAKE) --no-print-directory LEVEL=$(CBS_ECO_BASE) final

$(CBS_ECO_START_DEF): eco-start

# ----------------------------------------------------------------------------
# Cut patch on spares, routing of the changed nets, final layout
# ----------------------------------------------------------------------------
# The cut patch takes spares of the start DEF and is screened against the
# revision's synthesized netlist. Only the nets whose pins changed are routed,
# on M2 to M5, and spliced into the patched DEF. The netlist is the patch
# step's.
SCALE_BASE         := $(CBS_ECO_START_DEF)
SCALE_TARGET       := $(CBS_NETLIST)
SCALE_ECO          := $(CBS_ECO_WORK)
CBS_METAL_PATCHED  := $(CBS_ECO_WORK)/trimmed.def
CBS_METAL_NETS     := $(CBS_ECO_WORK)/routed_nets.txt
CBS_METAL_CHANGED  := $(CBS_ECO_WORK)/changed_nets.txt
CBS_METAL_BASE     := $(CBS_ECO_START_DEF)

$(CBS_ECO_WORK)/patched.def: $(CBS_ECO_START_DEF) $(CBS_NETLIST)

# Nets that only lost pins keep their wiring, cut back where it served the
# lost pins, and their pin vias pass to the pins' new nets. Such a net may
# run on held layers, which a new route would change.
$(CBS_ECO_WORK)/trimmed.def $(CBS_ECO_WORK)/routed_nets.txt &: $(CBS_ECO_WORK)/patched.def scripts/def_trim.py
	@python3 scripts/def_trim.py $(CBS_ECO_START_DEF) $< $(CBS_ECO_WORK)/changed_nets.txt $(addprefix --lef ,$(CBS_LEFS)) \
	  -o $(CBS_ECO_WORK)/trimmed.def --route $(CBS_ECO_WORK)/routed_nets.txt > $(CBS_ECO_WORK)/trim.log \
	  || { rm -f $(CBS_ECO_WORK)/trimmed.def; exit 1; }
	@tail -1 $(CBS_ECO_WORK)/trim.log

$(CBS_FINAL)/$(CBS_TOP).def: $(CBS_ECO_WORK)/trimmed.def
	@$(MAKE) --no-print-directory metal-final
	@cp $(CBS_ECO_WORK)/patched.v $(CBS_FINAL)/$(CBS_TOP).v

# The layout check and the own checks read the final DEF of the ECO
$(CBS_BUILD)/placed.def: $(CBS_BUILD)/final/$(CBS_TOP).def
	@cp $< $@

# Starting utilization is measured on the placed block. A metal-only
# revision keeps its base's placement cell for cell (frozen: none added,
# removed or moved), so the outline check reads the base's placed DEF.
CHECK_OUTLINE_DEF := $(CBS_ECO_START)/placed.def

# ----------------------------------------------------------------------------
# Frozen exceptions
# ----------------------------------------------------------------------------
# The sign-off counts each V1 via by its M1 enclosure. The held-layer
# comparison lists the nets whose V1 vias changed with every enclosure
# inside its pin's M1, and that list goes to the configuration's except list.
.PHONY: eco-frozen
eco-frozen:
	@test -s $(CBS_FINAL)/$(CBS_TOP).def || { echo "eco-frozen: no final DEF; run 'make final' first"; exit 1; }
	@python3 scripts/held_layers.py $(CBS_ECO_START_DEF) $(CBS_FINAL)/$(CBS_TOP).def $(addprefix --lef ,$(CBS_LEFS)) \
	  --changed $(CBS_METAL_CHANGED) --v1-nets $(CBS_ECO_WORK)/v1_nets.txt | tail -1
	python3 scripts/eco_frozen.py $(CBS_CONFIG) --v1-nets $(CBS_ECO_WORK)/v1_nets.txt

# Held masks in the GDS: every held layer of the final GDS, merged, must
# equal the base's, and a square planted on M1 must be seen
CBS_HELD_GDS = M1=19/0 V5=55/0 M6=60/0 V6=65/0 M7=70/0 V7=75/0 M8=80/0 V8=85/0 M9=90/0

.PHONY: gds-xor gds-xor-bad
gds-xor:
	@$(PYTHON_EXE) scripts/gds_xor.py $(CBS_ECO_START)/final/$(CBS_TOP).gds $(CBS_FINAL)/$(CBS_TOP).gds $(CBS_TOP) \
	  $(CBS_HELD_GDS) > $(CBS_BUILD)/gds_xor.log 2>&1 || { cat $(CBS_BUILD)/gds_xor.log; exit 1; }
	@tail -1 $(CBS_BUILD)/gds_xor.log

gds-xor-bad:
	@! $(PYTHON_EXE) scripts/gds_xor.py $(CBS_ECO_START)/final/$(CBS_TOP).gds $(CBS_FINAL)/$(CBS_TOP).gds $(CBS_TOP) \
	  M1=19/0 --plant=M1 > $(CBS_BUILD)/gds_xor_bad.log 2>&1 || { cat $(CBS_BUILD)/gds_xor_bad.log; echo "gds-xor-bad: a planted M1 square passed"; exit 1; }
	@grep -q '^FAIL 1 held layers differ' $(CBS_BUILD)/gds_xor_bad.log || { cat $(CBS_BUILD)/gds_xor_bad.log; echo "gds-xor-bad: failed for another reason"; exit 1; }
	@echo "gds-xor-bad: a planted M1 square is seen"

# ----------------------------------------------------------------------------
# Slack into the patched registers, base and revision
# ----------------------------------------------------------------------------
# From each level's hand-off netlist, SDC and sign-off extraction: setup at
# SS and hold at FF.
.PHONY: scale-slack
scale-slack: $(CBS_BUILD)/handoff/$(CBS_TOP).lef \
             $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,$(abspath $(CBS_BUILD))/views/libraries/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	@for level in $(CBS_ECO_START) $(CBS_BUILD); do \
	  for corner in ss_max ff_min; do \
	    set -- $$(echo $$corner | tr _ ' '); \
	    CBS_NETLIST=$$level/handoff/$(CBS_TOP).v CBS_SDC=$$level/handoff/$(CBS_TOP)_func.sdc \
	      CBS_SPEF=$$level/handoff/$(CBS_TOP)_$$1.spef CBS_TOP=$(CBS_TOP) CBS_PREFIX=$(CBS_PREFIX) CBS_PATH_DELAY=$$2 \
	      CBS_LIBS="$$(case $$1 in ss) echo '$(call cbs_corner_libs,SS,$(CBS_VIEWS_LIBS))';; ff) echo '$(call cbs_corner_libs,FF,$(CBS_VIEWS_LIBS))';; esac)" \
	      sta -no_splash -threads 1 -exit flow/scale_slack.tcl > $(CBS_BUILD)/scale_slack.log 2>&1 \
	      || { tail -5 $(CBS_BUILD)/scale_slack.log; exit 1; }; \
	    grep -h '^Scale slack' $(CBS_BUILD)/scale_slack.log | sed "s|^|$$(basename $$level) |"; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Queue stall, white box
# ----------------------------------------------------------------------------
# The job queue cannot be full at a commit through the ports, and the
# sign-off's bench may not reach inside the block. This run holds the
# queue's ready low from the bench (tb/cbs_job_stall.sv) and checks that a
# commit refused with ERR_SCALE waits as a good one does. The simulator of
# the team fails the released bench at this level (an unknown monitor word
# after reset), so Verilator runs it, as in the sign-off's own bench check.
CBS_STALL       := $(CBS_BUILD)/stall
CBS_STALL_MODELS = views/margin_monitor_stim_pkg.sv views/margin_monitor.v views/fakeram7_64x256.v \
                   $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
                   $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
CBS_STALL_BENCH  = tb/cbs_port_check.sv tb/cbs_job_stall.sv tb/cbs_tb.sv

# $(1): folder of the patched copy, $(2): work folder
define stall_run
	@rm -rf $(2) && mkdir -p $(2)
	@printf '%s\n' $(CBS_STALL_MODELS) $(patsubst $(CBS_ECO_SOURCE)/%,$(1)/%,$(CBS_RTL)) \
	  $(addprefix $(1)/,$(CBS_STALL_BENCH)) > $(2)/files.f
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -DFUNCTIONAL -DUNIT_DELAY= -j $(CBS_THREADS) --x-initial unique --x-assign unique --top-module cbs_tb \
	  -DCBS_LEVEL_CBS4_SCALE_ECO -DCBS_TB_JOB_STALL --Mdir $(2)/obj -o stall_bench -f $(2)/files.f \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	@cd $(1) && timeout 300 $(abspath $(2))/obj/stall_bench +test=scale_stall +period_ns=$$(python3 -c "print($(CBS_PERIOD) / 1000)") \
	  > $(abspath $(2))/run.log 2>&1 || true
endef

.PHONY: check-stall check-stall-bad
check-stall: eco-source
	$(call stall_run,$(CBS_ECO_SOURCE),$(CBS_STALL)/good)
	@grep -qx 'BENCH PASS' $(CBS_STALL)/good/run.log && ! grep -q 'BENCH FAIL\|Assertion failed\|%Error' $(CBS_STALL)/good/run.log \
	  || { tail -5 $(CBS_STALL)/good/run.log; echo "check-stall: FAIL"; exit 1; }
	@echo "check-stall: PASS, a refused commit waits for the full job queue"

# A copy whose refused commit skips the wait must fail the run
check-stall-bad: eco-source
	@rm -rf $(CBS_STALL)/bad_src && mkdir -p $(CBS_STALL) && cp -r $(CBS_ECO_SOURCE) $(CBS_STALL)/bad_src
	@patch -p1 -s -d $(CBS_STALL)/bad_src < tests/cases/scale_stall_no_wait.patch
	$(call stall_run,$(CBS_STALL)/bad_src,$(CBS_STALL)/bad)
	@! grep -qx 'BENCH PASS' $(CBS_STALL)/bad/run.log || { echo "check-stall-bad: the run passed a commit that skips the wait"; exit 1; }
	@grep -q 'BENCH FAIL' $(CBS_STALL)/bad/run.log || { echo "check-stall-bad: the run failed without a verdict"; tail -5 $(CBS_STALL)/bad/run.log; exit 1; }
	@echo "check-stall-bad: a commit that skips the wait is caught"

# ----------------------------------------------------------------------------
# Metal-only steps on small cases
# ----------------------------------------------------------------------------
# Each step of the metal-only flow runs on a small case that it must pass,
# and on bad inputs that it must refuse.
CBS_METAL_CASES = tests/cases/metal_route
CBS_TRIM_CASES  = tests/cases/def_trim
CBS_CASE_LEFS   = --lef $(firstword $(CBS_LEFS)) --lef $(word 2,$(CBS_LEFS))
CBS_CASE_WORK   = $(CBS_BUILD)/metal_cases

define refused
	@! $(1) > $(CBS_CASE_WORK)/refused.log 2>&1 || { cat $(CBS_CASE_WORK)/refused.log; echo "metal-cases: $(2) passed"; exit 1; }
	@grep -q '$(3)' $(CBS_CASE_WORK)/refused.log || { cat $(CBS_CASE_WORK)/refused.log; echo "metal-cases: $(2) failed for another reason"; exit 1; }
	@echo "metal-cases: $(2) refused"
endef

.PHONY: metal-cases
metal-cases:
	@rm -rf $(CBS_CASE_WORK) && mkdir -p $(CBS_CASE_WORK)
	@python3 scripts/held_layers.py $(CBS_METAL_CASES)/base.def $(CBS_METAL_CASES)/routed.def $(CBS_CASE_LEFS) \
	  --changed $(CBS_METAL_CASES)/changed_nets.txt | grep -q '^PASS' || { echo "metal-cases: held layers of a good route"; exit 1; }
	$(call refused,python3 scripts/held_layers.py $(CBS_METAL_CASES)/base.def $(CBS_METAL_CASES)/result_fill_moved.def $(CBS_CASE_LEFS),a moved fill cell,FILLER_0_4: x 216 became 270)
	$(call refused,python3 scripts/held_layers.py $(CBS_METAL_CASES)/base.def $(CBS_METAL_CASES)/result_other_net.def $(CBS_CASE_LEFS) --changed $(CBS_METAL_CASES)/changed_nets.txt,a net outside the list,n2: wiring changed)
	$(call refused,python3 scripts/held_layers.py $(CBS_METAL_CASES)/base.def $(CBS_METAL_CASES)/result_v1_off_pin.def $(CBS_CASE_LEFS) --changed $(CBS_METAL_CASES)/changed_nets.txt,a V1 via off the pin,M1 +via VIA12)
	@python3 scripts/def_splice.py $(CBS_METAL_CASES)/base.def $(CBS_METAL_CASES)/routed.def $(CBS_METAL_CASES)/changed_nets.txt \
	  --lef $(firstword $(CBS_LEFS)) -o $(CBS_CASE_WORK)/spliced.def > /dev/null
	$(call refused,python3 scripts/def_splice.py $(CBS_METAL_CASES)/base.def $(CBS_METAL_CASES)/routed_m6.def $(CBS_METAL_CASES)/changed_nets.txt --lef $(firstword $(CBS_LEFS)) -o $(CBS_CASE_WORK)/m6.def,a route on M6,M6)
	$(call refused,python3 scripts/def_splice.py $(CBS_METAL_CASES)/base.def $(CBS_METAL_CASES)/routed.def $(CBS_METAL_CASES)/changed_missing.txt --lef $(firstword $(CBS_LEFS)) -o $(CBS_CASE_WORK)/missing.def,a listed net that is missing,n9)
	@python3 scripts/def_trim.py $(CBS_TRIM_CASES)/base.def $(CBS_TRIM_CASES)/patched.def $(CBS_TRIM_CASES)/changed_nets.txt $(CBS_CASE_LEFS) \
	  -o $(CBS_CASE_WORK)/trimmed.def --route $(CBS_CASE_WORK)/routed_nets.txt > /dev/null
	@grep -q 'n3 ( u4 Y ) ( u3 A ) + USE SIGNAL' $(CBS_CASE_WORK)/trimmed.def && grep -q '+ ROUTED M1 ( 1107 135 ) VIA12 ;' $(CBS_CASE_WORK)/trimmed.def \
	  && ! grep -q '( 567 135 ) ( 1107 \* )' $(CBS_CASE_WORK)/trimmed.def && grep -q 'NEW M6 ( 135 135 ) ( 400 \* ) ;' $(CBS_CASE_WORK)/trimmed.def \
	  && [ "$$(cat $(CBS_CASE_WORK)/routed_nets.txt)" = n3 ] || { echo "metal-cases: the trimmed case is wrong"; exit 1; }
	$(call refused,python3 scripts/def_trim.py $(CBS_TRIM_CASES)/base.def $(CBS_TRIM_CASES)/patched_no_pin_via.def $(CBS_TRIM_CASES)/changed_nets.txt $(CBS_CASE_LEFS) -o $(CBS_CASE_WORK)/bad.def --route $(CBS_CASE_WORK)/bad.txt,a trim that leaves a pin unwired,misses u2/A)
	@echo "metal-cases: PASS"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The patch application on a clean copy, the lock, design and bench checks of
# the revision, the white-box stall run, the equivalence proof of its
# synthesized netlist to its RTL and the early sign-off on that netlist. The
# layout steps need the start level's database and run outside CI.
eco-front: eco-source
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/$(CBS_LEVEL)_front

eco-ci: eco-source eco-front check-stall check-stall-bad metal-cases equiv signoff-early
