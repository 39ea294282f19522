# ============================================================================
# Makefile : build, test and sign-off of the Ubeda-CBS block
# ============================================================================
SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := ci

# ----------------------------------------------------------------------------
# Level setting
# ----------------------------------------------------------------------------
# Each level is one design taken to sign-off: cbs, the three-lane block of
# release 1.0, cbs4, the four-lane derivative of release 1.1, cbs4_fast, its
# 1.25 GHz grade, cbs4_rank_eco, the rank restriction revision of cbs4,
# made as an ECO on cbs4's database, and cbs4_rank_spare, the same revision
# built in full with spare cells as the base of metal-only ECOs, and
# cbs4_scale_eco, the zero-scale check made in the metal of that base, and
# cbs4_lp, the low-power grade of cbs4 with clock gates. A target
# that works on one level takes it from LEVEL (make LEVEL=cbs4 route);
# signoff, ci and record run every level in turn.
LEVELS        := cbs cbs4 cbs4_fast cbs4_rank_eco cbs4_rank_spare cbs4_scale_eco cbs4_lp
LEVEL         ?= cbs
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL '$(LEVEL)' is none of $(LEVELS))
endif
# Set only by a level made as an ECO on another level's database, with the
# method's stages (rank_eco by default, or scale_eco)
CBS_ECO_BASE  :=
CBS_ECO_FLOW  :=
# Set only by a level with clock gates (levels/cbs4_lp.mk), or one with CI
# targets of its own
CBS_CLOCK_GATE :=
CBS_RAM_GATE   :=
CBS_CI_TARGETS :=
CBS_PINS_OF    :=
CBS_CTS_MAX_SKEW :=
include levels/$(LEVEL).mk
export CBS_LEVEL CBS_TOP CBS_PREFIX CBS_LANES CBS_OUTLINE CBS_BUILD CBS_CONFIG CBS_DESIGN CBS_RAM_LEAD
export CBS_PERIOD CBS_SYNTH_PERIOD CBS_SCAN_OUT_BOUND CBS_PLACE_REPAIR CBS_PORT_SIZING CBS_ECO_BASE
export CBS_RAM_GATE CBS_PINS_OF

CONFIG        := $(CBS_CONFIG)
SIGNOFF_OUT   := build/signoff
DOCS          := $(wildcard doc/*.rst) README.rst tools/README.rst
# Runs a target for every level, one after the other
each_level     = for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level $(1) || exit 1; done

# ----------------------------------------------------------------------------
# Stage fragments
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/views.mk
include tools/tools.mk
include tools/scale_eco.mk
include tools/metal_route.mk

CHECK_BUILD   := $(CBS_BUILD)/checks
CHECK_SYNTH   := $(CBS_NETLIST)
CHECK_PLACED  := $(CBS_BUILD)/placed.def
CHECK_DEF     := $(CBS_BUILD)/final/$(CBS_TOP).def
CHECK_NETLIST := $(CBS_BUILD)/final/$(CBS_TOP).v
CHECK_SIGNOFF := $(SIGNOFF_OUT)/$(CBS_LEVEL)
include scripts/checks.mk
include scripts/layout.mk
include scripts/picture.mk
include scripts/mutants.mk
include scripts/power.mk
include scripts/macro_duty.mk
include scripts/lockstep.mk
include tools/checks.mk
include scripts/power_estimate.mk

.PHONY: ci ci-level ci-after model-check cases cases-check docs-check front front-bench lock signoff-full record signoff reports

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------
model-check:
	python3 model/cbs_model.py --selftest

cases:
	python3 tb/gen_cases.py
	python3 tb/gen_cases.py --level cbs4

# The committed cases of both levels must be exactly what the generator
# writes today. The four-lane folder must also hold no other file.
cases-check:
	rm -rf build/cases && mkdir -p build/cases/committed
	cp tests/cases/*.hex build/cases/committed
	python3 tb/gen_cases.py
	for file in tests/cases/*.hex; do cmp $$file build/cases/committed/$$(basename $$file) || exit 1; done
	python3 tb/gen_cases.py --level cbs4 --out build/cases/cbs4
	diff -rq build/cases/cbs4 tests/cases/cbs4

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------
docs-check:
	for doc in $(DOCS); do python3 -m docutils --halt=2 $$doc > /dev/null || exit 1; done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
front:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(CBS_LEVEL)_front

# Lock, design and bench alone, for a level whose mutants and coverage run in
# its whole sign-off
front-bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/$(CBS_LEVEL)_front

signoff-full: final
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/$(CBS_LEVEL)

# Writes the level's figures to runs/signoff.csv, to be committed
record-level: final
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/$(CBS_LEVEL) --record

record:
	$(call each_level,record-level)

# One level, from its sources to its views, reports and own checks
signoff-level: signoff-full views place check-own reports

# Every level
# Every level, SIGNOFF_JOBS levels side by side. Each level has its own build
# and sign-off folders, and each one's output is printed when it ends. The
# levels run one at a time unless asked: three full sign-offs at once needed
# more than the 47 GB of the release machine, which stopped one of them.
SIGNOFF_JOBS  ?= 1
signoff:
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) --output-sync=recurse $(addprefix signoff-level-,$(LEVELS))

# Each level takes its own steps one after the other (-j1), so that a
# level's steps never run beside each other.
signoff-level-%:
	$(MAKE) --no-print-directory -j1 LEVEL=$* signoff-level

# An ECO level starts from its base level's database, which that level's own
# run builds
signoff-level-cbs4_rank_eco: signoff-level-cbs4
signoff-level-cbs4_scale_eco: signoff-level-cbs4_rank_spare

# Figures for the run records: hold buffers by class, worst paths by class,
# endpoints by class of the closure plan, the clock insertion by level and
# the power split of the sign-off's workload
.PHONY: reports
# A metal-only revision has its base's cells, so its hold buffers are the
# base's, and it has no database of its own to count them in.
reports: views
	$(MAKE) --no-print-directory $(if $(filter scale_eco,$(CBS_ECO_FLOW)),scale-slack,hold-classes) \
	  worst-paths class-paths clock-levels power-split power-split-bad clock-gates clock-gates-bad

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# What does not depend on the level runs once; the rest for every level, the
# levels side by side (CI_JOBS). A speed grade (CBS_NETLIST_OF set) has the
# RTL and bench of its base level, whose CI run covers the bench, coverage,
# mutants and the own checks' bad inputs; the grade adds its lock check and
# its own flow through placement. The grade's netlist is compared with its
# base level's once every level's run has ended, because it reads that
# level's netlist. An ECO level (CBS_ECO_BASE set) applies its patches to a
# copy, checks its lock, design and bench, proves its synthesized netlist
# equal to its RTL and runs the early sign-off on it; its layout steps need
# the base level's routed database and run outside CI. A level built in full
# from another level's patched sources (CBS_NETLIST_SAME_AS set) shares that
# level's bench, so it adds its lock check and its own flow through
# placement, and its netlist is compared with the other level's at the end.
# A level with spare cells also checks them on its placement, with their
# planted faults. A level may name its own CI targets (CBS_CI_TARGETS): the
# low-power grade runs its lock, design and bench checks, its flow through
# placement with the proof, and the lock-step and macro duty runs with their
# bad inputs, and leaves its mutants and coverage to its whole sign-off.
CI_JOBS       ?= 3
ci: model-check cases-check docs-check mutant-proofs mutant-proofs-bad
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=recurse $(addprefix ci-level-,$(LEVELS))
	$(call each_level,ci-after)

ci-level-%:
	$(MAKE) --no-print-directory -j1 LEVEL=$* ci-level

ci-level: $(or $(CBS_CI_TARGETS),$(if $(CBS_ECO_BASE),eco-ci,$(if $(CBS_NETLIST_OF)$(CBS_NETLIST_SAME_AS),lock ci-flow,front ci-flow flow-faults check-cases))) \
          $(if $(filter 1,$(CBS_SPARES)),check-spares check-spares-bad check-scan-spares-bad)

ci-after: $(if $(CBS_NETLIST_OF),grade-netlist grade-netlist-bad) $(if $(CBS_NETLIST_SAME_AS),same-netlist same-netlist-bad)
	@echo "ci-after: $(CBS_LEVEL) done"

lock:
	signoff run $(CONFIG) --only lock --out $(SIGNOFF_OUT)/$(CBS_LEVEL)_lock
