# ============================================================================
# mutants.mk : equivalence proofs of surviving mutants
# ============================================================================

MUTANT_BUILD   ?= build/mutants
MUTANT_SECONDS ?= 600
MUTANT_PROVE    = python3 scripts/mutant_proof.py --seconds $(MUTANT_SECONDS)

.PHONY: mutant-proofs mutant-proofs-bad

# ----------------------------------------------------------------------------
# Idle core, one score of each core mutant, and the monitor strobe
# ----------------------------------------------------------------------------
mutant-proofs:
	$(MUTANT_PROVE) --out $(MUTANT_BUILD) idle inverse_zeros_write inverse_reciprocal_col \
	  residual_col strobe_stage1

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each must end in a counterexample: the zeros store written at every column,
# which changes the corrections of the column before; column 0 of the factor
# store written by the column terms of the other columns; and a strobe
# synchronizer stuck at 0.
MUTANT_BAD = inverse_zeros_col residual_col_bad strobe_stage1_stuck

mutant-proofs-bad:
	@mkdir -p $(MUTANT_BUILD)
	@for job in $(MUTANT_BAD); do \
	  $(MUTANT_PROVE) --out $(MUTANT_BUILD)/bad $$job > $(MUTANT_BUILD)/bad_$$job.log 2>&1; \
	  cat $(MUTANT_BUILD)/bad_$$job.log; \
	  if grep -q "^FAIL $$job: counterexample" $(MUTANT_BUILD)/bad_$$job.log; then \
	    echo "$$job: bad input rejected"; \
	  else \
	    echo "$$job: the proof did not fail on its bad input"; exit 1; \
	  fi; \
	done
