# ============================================================================
# tools.mk : synthesis, layout and equivalence tool commands
# ============================================================================
# Included after flow/flow.mk, with the level setting (CBS_TOP, CBS_BUILD,
# CBS_RTL) and flow.mk's CBS_NETLIST, CBS_VIEWS, CBS_THREADS and CBS_STAMPS;
# flow.mk calls the layout tool as PNR.

SYNTHESIS   := gatesyn
PNR         := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck

# ----------------------------------------------------------------------------
# Layout tool settings
# ----------------------------------------------------------------------------
# Passed to every stage of the layout flow. The tree builder trades skew for
# slack unless -max_skew bounds it. -max_slew aims at 60 ps on register
# clock pins at SS, under the 60 ps limit that sign-off sets at typical.
# BUFx16f is listed for the nets between the tree's last two levels, which
# the builder underrates: with BUFx8 there, the port registers of the routed
# block spread over 88 ps.
CBS_CTS_BUFFERS  := BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
CBS_PNR_SETTINGS  = CTS_ARGS='-buf_list {$(CBS_CTS_BUFFERS)} -max_skew $(or $(CBS_CTS_MAX_SKEW),30) -max_slew 60'

CBS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CBS_LIBS     = $(foreach vt,R L SL,$(foreach part,SEQ_$(vt)VT_SS_nldm_220123.lib \
                 INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                 AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz,$(CBS_LIB_DIR)/asap7sc7p5t_$(part))) \
               $(foreach ram,fakeram7_64x256 fakeram_256x64 fakeram7_256x32,$(CBS_LIB_DIR)/$(ram).lib) \
               $(CBS_VIEWS)/margin_monitor_ss.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# A level with register clock gates adds their settings to the stamp
CBS_SYNTH_GATING = $(if $(CBS_CLOCK_GATE), $(CBS_CLOCK_GATE) $(CBS_CLOCK_GATE_BITS) $(CBS_CLOCK_GATE_EXCEPT))

$(CBS_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(CBS_RTL) tools/synth.tcl $(wildcard constraints/*.sdc) $(CBS_VIEWS)/margin_monitor_ss.lib,$(CBS_TOP) $(CBS_RTL) $(CBS_SYNTH_PERIOD)$(CBS_SYNTH_GATING))

$(CBS_NETLIST): $(CBS_STAMPS)/synth.sha
	@mkdir -p $(@D)
	@echo "synthesis: $(@D)/synth.log"
	@CBS_PERIOD=$(CBS_SYNTH_PERIOD) CBS_CLOCK_GATE='$(CBS_CLOCK_GATE)' CBS_CLOCK_GATE_BITS='$(CBS_CLOCK_GATE_BITS)' \
	  CBS_CLOCK_GATE_EXCEPT='$(CBS_CLOCK_GATE_EXCEPT)' \
	  $(SYNTHESIS) tools/synth.tcl $(@D) $(CBS_VIEWS) $(CBS_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'SEQ-011' $(@D)/synth.log || true
	@grep -E 'FLOW-040|^cells|^area' $(@D)/synth.log

# Cell count of each unit, from a build that keeps the units as modules
.PHONY: synth-units
synth-units: $(CBS_STAMPS)/synth.sha
	@mkdir -p $(CBS_BUILD)/synth_units
	@CBS_UNITS=1 CBS_PERIOD=$(CBS_SYNTH_PERIOD) $(SYNTHESIS) tools/synth.tcl $(CBS_BUILD)/synth_units $(CBS_VIEWS) $(CBS_RTL) \
	  > $(CBS_BUILD)/synth_units/synth.log 2>&1 || { tail -20 $(CBS_BUILD)/synth_units/synth.log; exit 1; }
	@awk '/^=== / { unit = $$2 } / cells$$/ && unit != "" { printf "%-24s %7d cells %10.1f um2\n", unit, $$1, $$2; unit = "" }' \
	  $(CBS_BUILD)/synth_units/unit_cells.rpt

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses links and inputs in its working folder, so it works in
# the real build folder with its inputs one level down. Scan is compared in
# functional mode: scan_en held low, scan_out off both designs.
CBS_EQUIV := $(abspath $(CBS_BUILD))/equiv
# An ECO level proves its synthesized netlist, as it has no placement of its own
CBS_EQUIV_NETLIST ?= $(CBS_BUILD)/placed.v

$(CBS_STAMPS)/equiv.sha: $(CBS_EQUIV_NETLIST) $(CBS_NETLIST) FORCE
	$(call content_stamp,$(CBS_EQUIV_NETLIST) $(CBS_RTL) $(CBS_LIBS) tools/drop_scan_out.py tools/equiv_job.py,$(CBS_THREADS))

$(CBS_BUILD)/equiv.pass: $(CBS_STAMPS)/equiv.sha
	@rm -rf $(CBS_EQUIV) $@ && mkdir -p $(CBS_EQUIV)/in
	@$(SYNTHESIS) ref --top $(CBS_TOP) $(foreach lib,$(CBS_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(CBS_EQUIV)/in/ref.findings -o $(CBS_EQUIV)/in/ref.v $(CBS_RTL) > $(CBS_EQUIV)/ref.log 2>&1 \
	  || { tail -20 $(CBS_EQUIV)/ref.log; exit 1; }
	@python3 tools/drop_scan_out.py $(CBS_EQUIV_NETLIST) $(CBS_EQUIV)/in/placed.v $(CBS_TOP)
	@cp -r $(CBS_BUILD)/synth/$(if $(CBS_CLOCK_GATE),hints,stages) $(CBS_EQUIV)/in/stages
	@python3 tools/equiv_job.py $(CBS_EQUIV) $(CBS_TOP) $(CBS_THREADS) $(CBS_LIBS) > $(CBS_EQUIV)/job.yaml
	@cd $$(realpath $(CBS_EQUIV)) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1 \
	  || { tail -30 equiv.log; exit 1; }
	@grep -h 'Verdict' $(CBS_EQUIV)/equiv.log | tail -1 | cut -c1-160
	@touch $@

# ----------------------------------------------------------------------------
# Functional difference of an ECO level's netlist from its start level's
# ----------------------------------------------------------------------------
# The patched netlist (golden) and the start level's synthesized netlist
# (candidate) are compared register by register. The endpoints that differ
# are written by tools/eco_points.py for the patch step. Exit 1 (not
# equivalent) is the expected answer; 2 and above fail.
ifneq ($(CBS_ECO_BASE),)
CBS_ECO_DIFF := $(abspath $(CBS_BUILD))/eco_diff

$(CBS_STAMPS)/diff.sha: $(CBS_NETLIST) eco-start FORCE
	$(call content_stamp,$(CBS_NETLIST) $(CBS_ECO_START_SYNTH) tools/eco_points.py tools/eco_diff_job.py,$(CBS_THREADS))

# The list of differing points is the checker's diagnosis. Where points stay
# undecided (seen once, with the machine under load) the comparison is
# repeated, three times at most, and an undecided list fails.
$(CBS_ECO_POINTS): $(CBS_STAMPS)/diff.sha
	@rm -rf $(CBS_ECO_DIFF) && mkdir -p $(CBS_ECO_DIFF)/in
	@cp $(CBS_NETLIST) $(CBS_ECO_DIFF)/in/patched.v
	@cp $(CBS_ECO_START_SYNTH) $(CBS_ECO_DIFF)/in/start.v
	@python3 tools/eco_diff_job.py $(CBS_TOP) $(CBS_THREADS) $(CBS_LIBS) > $(CBS_ECO_DIFF)/job.yaml
	@for attempt in 1 2 3; do \
	  (cd $$(realpath $(CBS_ECO_DIFF)) && $(EQUIVALENCE) --config job.yaml > diff.out 2>&1); status=$$?; \
	  [ $$status -le 1 ] || { tail -20 $(CBS_ECO_DIFF)/diff.out; exit 1; }; \
	  if python3 tools/eco_points.py $(CBS_ECO_DIFF)/report.json $@ > $(CBS_ECO_DIFF)/points.log; then break; fi; \
	  tail -1 $(CBS_ECO_DIFF)/points.log; \
	  [ $$attempt -lt 3 ] || exit 1; \
	done
	@tail -1 $(CBS_ECO_DIFF)/points.log

# The patch takes nets of the start block by their simulated function. Each
# such match is proved by the equivalence checker on the two nets' fan-in
# cones; a match that fails is banned and the patch is computed again, until
# every match it takes is proved.
CBS_ECO_MATCH := $(abspath $(CBS_BUILD))/eco_match

$(CBS_STAMPS)/match.sha: $(CBS_ECO_POINTS) FORCE
	$(call content_stamp,$(CBS_ECO_POINTS) $(CBS_NETLIST) $(CBS_ECO_START)/final/$(CBS_TOP).v scripts/eco_patch.py tools/eco_points.py tools/eco_match_job.py,$(CBS_THREADS))

$(CBS_ECO_PATCH_FILE): $(CBS_STAMPS)/match.sha
	@rm -rf $(CBS_ECO_MATCH) && mkdir -p $(CBS_ECO_MATCH) && touch $(CBS_ECO_MATCH)/banned.txt
	@python3 tools/eco_match_job.py $(CBS_THREADS) $(CBS_LIBS) > $(CBS_ECO_MATCH)/job.yaml
	@for round in 1 2 3 4 5 6 7 8; do \
	  rm -rf $(CBS_ECO_MATCH)/in $(CBS_ECO_MATCH)/report.json; \
	  python3 scripts/eco_patch.py $(CBS_ECO_START_SYNTH) $(CBS_NETLIST) $(CBS_ECO_START)/final/$(CBS_TOP).v \
	    --points $(CBS_ECO_POINTS) --lef $(CBS_LEFS) --lib $(filter-out %margin_monitor_ss.lib,$(CBS_LIBS)) \
	    --banned $(CBS_ECO_MATCH)/banned.txt --cones $(CBS_ECO_MATCH)/in --out $(CBS_ECO_MATCH)/patch.tcl \
	    > $(CBS_ECO_MATCH)/patch.log || { tail -5 $(CBS_ECO_MATCH)/patch.log; exit 1; }; \
	  if [ ! -s $(CBS_ECO_MATCH)/in/matches.txt ]; then echo "eco match: round $$round, no match to prove"; break; fi; \
	  (cd $$(realpath $(CBS_ECO_MATCH)) && $(EQUIVALENCE) --config job.yaml > match_$$round.out 2>&1); status=$$?; \
	  [ $$status -le 1 ] || { tail -20 $(CBS_ECO_MATCH)/match_$$round.out; exit 1; }; \
	  python3 tools/eco_points.py $(CBS_ECO_MATCH)/report.json $(CBS_ECO_MATCH)/failing.txt > /dev/null || exit 1; \
	  matches=$$(wc -l < $(CBS_ECO_MATCH)/in/matches.txt); failing=$$(wc -l < $(CBS_ECO_MATCH)/failing.txt); \
	  echo "eco match: round $$round, $$matches matches, $$failing disproved"; \
	  if [ $$failing -eq 0 ]; then break; fi; \
	  [ $$round -lt 8 ] || { echo "eco match: matches still disproved after 8 rounds"; exit 1; }; \
	  awk 'NR == FNR { net[$$1] = $$2; next } $$1 == "port" { print net[$$2] }' \
	    $(CBS_ECO_MATCH)/in/matches.txt $(CBS_ECO_MATCH)/failing.txt >> $(CBS_ECO_MATCH)/banned.txt; \
	done
	@cp $(CBS_ECO_MATCH)/patch.tcl $@
	@grep -v '^eco_patch:   ' $(CBS_ECO_MATCH)/patch.log
endif
