# ============================================================================
# eco_source.mk : patched copy of the sources of a revision
# ============================================================================
# Included by flow/flow.mk when the level setting names patches
# (CBS_ECO_PATCHES), for the rank revision's ECO level and for a level built
# in full from the same patched sources. The level setting gives the copy's
# folder (CBS_ECO_SOURCE) and may name the level whose cases it shares
# (CBS_ECO_CASES_LEVEL).

CBS_ECO_COPIED       := rtl model tb tests/cases
CBS_ECO_CASES_LEVEL  ?= $(CBS_LEVEL)
CBS_ECO_CASES        := tests/cases/$(CBS_ECO_CASES_LEVEL)
CHECK_RTL_DIR        := $(CBS_ECO_SOURCE)/rtl

.PHONY: eco-source

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The released sources are copied and patched, and the revision's cases are
# written by the patched generator.
$(CBS_STAMPS)/source.sha: FORCE
	$(call content_stamp,$(CBS_ECO_PATCHES) $(shell find $(CBS_ECO_COPIED) -type f | sort),$(CBS_ECO_PATCHES))

$(CBS_ECO_SOURCE)/patched: $(CBS_STAMPS)/source.sha
	@rm -rf $(CBS_ECO_SOURCE) && mkdir -p $(CBS_ECO_SOURCE)
	@cp -r --parents $(CBS_ECO_COPIED) $(CBS_ECO_SOURCE)
	@for patch in $(CBS_ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(CBS_ECO_SOURCE) < $$patch > $(CBS_ECO_SOURCE)/$$(basename $$patch).log 2>&1 \
	    || { cat $(CBS_ECO_SOURCE)/$$(basename $$patch).log; echo "eco-source: $$patch does not apply"; exit 1; }; \
	  echo "eco-source: $$patch applied"; \
	done
	@touch $@

# The patched generator writes the revision's cases, and checks that the
# released cases differ only where their malformed type-6 packets moved to
# other types. The committed cases in tests/cases/cbs4_rank_eco must be
# exactly what it writes (make eco-cases renews them).
$(CBS_ECO_SOURCE)/cases: $(CBS_ECO_SOURCE)/patched
	@rm -rf $(CBS_ECO_SOURCE)/$(CBS_ECO_CASES)
	@cd $(CBS_ECO_SOURCE) && python3 tb/gen_cases.py --level $(CBS_ECO_CASES_LEVEL) --out $(CBS_ECO_CASES) > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	@echo "eco-source: $$(ls $(CBS_ECO_SOURCE)/$(CBS_ECO_CASES) | wc -l) case files written"
	@touch $@

.PHONY: eco-cases eco-cases-check
eco-cases: $(CBS_ECO_SOURCE)/cases
	@rm -rf $(CBS_ECO_CASES) && cp -r $(CBS_ECO_SOURCE)/$(CBS_ECO_CASES) $(CBS_ECO_CASES)

eco-cases-check: $(CBS_ECO_SOURCE)/cases
	diff -rq $(CBS_ECO_SOURCE)/$(CBS_ECO_CASES) $(CBS_ECO_CASES)

eco-source: eco-cases-check

# Synthesis reads the patched RTL
$(CBS_STAMPS)/synth.sha: $(CBS_ECO_SOURCE)/patched

# The sign-off reads the revision's bench and cases from the patched copy,
# and the own checks its RTL
signoff-full record-level front $(CBS_BUILD)/checks/rtl.f: eco-source
