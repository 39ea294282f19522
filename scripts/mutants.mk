# ============================================================================
# mutants.mk : equivalence proofs of surviving inverse-store mutants
# ============================================================================

MUTANT_BUILD   ?= build/mutants
MUTANT_SECONDS ?= 600
MUTANT_PROVE    = python3 scripts/mutant_proof.py --seconds $(MUTANT_SECONDS)

.PHONY: mutant-proofs mutant-proofs-bad

# ----------------------------------------------------------------------------
# Idle core, then one score of each mutant
# ----------------------------------------------------------------------------
mutant-proofs:
	$(MUTANT_PROVE) --out $(MUTANT_BUILD) idle inverse_zeros_write inverse_reciprocal_col

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The zeros store written at every column, which changes the corrections of
# the column before, must end in a counterexample.
mutant-proofs-bad:
	@mkdir -p $(MUTANT_BUILD)
	@$(MUTANT_PROVE) --out $(MUTANT_BUILD)/bad inverse_zeros_col > $(MUTANT_BUILD)/bad.log 2>&1; \
	cat $(MUTANT_BUILD)/bad.log; \
	if grep -q '^FAIL inverse_zeros_col: counterexample' $(MUTANT_BUILD)/bad.log; then \
	  echo "inverse_zeros_col: bad input rejected"; \
	else \
	  echo "inverse_zeros_col: the proof did not fail on its bad input"; exit 1; \
	fi
