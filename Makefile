# ============================================================================
# Makefile : build, test and sign-off of the Ubeda-CBS block
# ============================================================================
SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := ci

CONFIG        := signoff/cbs.toml
SIGNOFF_OUT   := build/signoff
DOCS          := $(wildcard doc/*.rst) README.rst tools/README.rst

# ----------------------------------------------------------------------------
# Stage fragments
# ----------------------------------------------------------------------------
include flow/flow.mk
include tools/tools.mk

CHECK_SYNTH   := $(CBS_NETLIST)
CHECK_PLACED  := $(CBS_BUILD)/placed.def
include scripts/checks.mk
include scripts/mutants.mk
include tools/checks.mk

.PHONY: ci model-check cases cases-check docs-check front signoff-full record signoff reports

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------
model-check:
	python3 model/cbs_model.py --selftest

cases:
	python3 tb/gen_cases.py

# The committed cases must be exactly what the generator writes today.
cases-check:
	rm -rf build/cases && mkdir -p build/cases/committed
	cp tests/cases/*.hex build/cases/committed
	python3 tb/gen_cases.py
	for file in tests/cases/*.hex; do cmp $$file build/cases/committed/$$(basename $$file) || exit 1; done

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------
docs-check:
	for doc in $(DOCS); do python3 -m docutils --halt=2 $$doc > /dev/null || exit 1; done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
front:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/front

signoff-full: final
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/cbs

# Writes the run's figures to runs/signoff.csv, to be committed
record: final
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/cbs --record

signoff: signoff-full views place check-own reports

# Figures for the run records: hold buffers by class, worst paths by class
# and the clock insertion by level
.PHONY: reports
reports: views
	$(MAKE) --no-print-directory hold-classes worst-paths clock-levels

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: model-check cases-check docs-check front mutant-proofs mutant-proofs-bad ci-flow flow-faults check-cases
