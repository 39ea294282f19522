..
   ============================================================================
   mutants_26_99.rst : proofs of the two surviving scorer mutants
   ============================================================================

==========================================
Mutants 26 and 99 of the default draw
==========================================

1 Mutants
=========

The two survivors of the default mutant draw are in the write enables of the
two small stores in ``cbs_scorer_inverse``. Mutant 26 inverts ``zeros_write``
at line 31, so ``zeros_store[k]`` is written in every cycle in which
``pivot_col`` is k and ``pivot_go`` is low, and never in the pivot cycle
itself. Mutant 99 holds ``reciprocal_col == 2'(k)`` at 1 at line 28, so each
``reciprocal_done`` writes all three ``reciprocal_store`` entries.

Neither mutant can change a port of ``cbs_top``, so no test can kill it. The
core loads ``reciprocal_used`` only on ``reinject`` and ``correction`` only
with a valid ``update_tag`` (``cbs_scorer_core.sv`` lines 272 to 276, 451 and
474), and a store entry is read only while its own column's factor updates
run.

* Mutant 26. ``residual[k]`` does not change after the last diagonal update
  of column k, and the updates (k+1, k) and later of column k-1 follow it
  with ``pivot_col`` at k and ``pivot_go`` low. The mutant therefore stores
  the same leading-zero count as the original before column k's own
  updates read it. Column k is read only when the rank is
  above k, so such an update always exists.
* Mutant 99. The reciprocal of column k+1 is written two cycles after its
  ``reciprocal_early``, when the last update of column k has already read
  its reciprocal. The extra writes land in entries that are rewritten before
  they are read again.

2 Proof
=======

``make mutant-proofs`` (``scripts/mutants.mk``, for the Makefile to include)
runs ``scripts/mutant_proof.py``. The script copies
``rtl/cbs_scorer_inverse.sv`` into the build folder with the one mutated line
and the module renamed, and binds the copy beside the original inverse inside
``cbs_scorer_core`` (``scripts/mutant_shadow.sv``). Both inverses see the
same inputs, and assertions compare their outputs in every cycle in which
the core loads them. Products, Gram forms, the log table, the quotient and
the score are cut to free values, which only adds behaviour. Registers
without a reset start from any value, and the two stores start from
unrelated values. Yosys (read_slang) writes an AIGER model and ABC proves it.

The block is ``cbs_scorer_core``, whose outputs are all that either mutant
can reach. Its inputs are covered in two parts (``scripts/mutant_score.sv``):

* ``idle``: from an idle core (no score work in flight, as after a reset)
  with every input free except ``score_start``, idle holds and neither
  output of the inverse is loaded. This is proved for all time by PDR.
* One score per mutant: from an idle core, ``score_start`` in the first
  cycle, ``rank_index``, ``columns`` and ``scale`` held, ``gram_load`` and
  ``scan_en`` free. The two inverses agree at every use, the score ends, and
  the core is idle from the third cycle after ``score_done``. BMC covers 260
  cycles, and every score is idle again by cycle 66 (a separate BMC run
  found the core busy at cycle 60 and idle from 66), so the ``idle`` proof
  covers the rest.

Together these cover every use in ``cbs_top``, for the following reason.
``cbs_scorer`` raises ``score_start`` only in the cycle after ``LOAD``, and
reaches ``LOAD`` only through ``FETCH`` from ``PREPARE`` or from ``SCORE``
after ``score_done``. Each score therefore starts from reset or at least
three cycles after the previous ``score_done``, that is from an idle core.
``entry_rank``, ``entry_columns`` and ``set_scale`` are loaded only in
``LOAD`` and ``IDLE``, so a new value appears at least three cycles after
``score_done``. A reset
returns the core to idle. Outside the core, the mutants change nothing.

The proof fails on a mutant that does change the ports. With
``zeros_col == 2'(k)`` held at 1 (``make mutant-proofs-bad``) BMC finds a
counterexample at frame 31. The same edit made by hand in a copy of the RTL
fails ``test=workload`` in the simulator with wrong result words from
cycle 2098, where the unmutated RTL gives none.

3 Results
=========

The proof runs and the sign-off lines are below::

    $ make -f scripts/mutants.mk mutant-proofs
    PASS idle: idle holds while no score starts, and nothing is consumed
    PASS inverse_zeros_write: equal at every use through one score and 260 frames
    PASS inverse_reciprocal_col: equal at every use through one score and 260 frames
    $ make -f scripts/mutants.mk mutant-proofs-bad
    FAIL inverse_zeros_col: counterexample at frame 31
    inverse_zeros_col: bad input rejected

    $ signoff run signoff/cbs.toml --only bench,mutants -j 4
    PASS  bench        13 of 13 items passed, 30 s
    PASS  mutants      2 of 2 items passed, 192 s
            note: survivor 26 (all): rtl/cbs_scorer_inverse.sv:31: u_scorer.u_core.u_inverse.zeros_write inverted ...
            note: survivor 99 (control): rtl/cbs_scorer_inverse.sv:28: 'reciprocal_col == 2'(k)' stuck at 1 ...

The verdicts before and after are listed below. The bench, the draw and the
RTL are unchanged, so the sign-off command still reports both as survivors.

=======  =======  ===========  ==========================================
Mutant   Draw     Sign-off     Proof
=======  =======  ===========  ==========================================
26       all      survived     equivalent (``make mutant-proofs``)
99       control  survived     equivalent (``make mutant-proofs``)
=======  =======  ===========  ==========================================

The draw passes with them: 29 of 30 and 19 of 20 caught.

4 Not covered
=============

The score proof is a bounded check that is complete only together with the
``idle`` proof and with the reasoning on ``cbs_scorer`` above, which no tool
checked. The claim that the core loads the inverse's outputs only on
``reinject`` and a valid ``update_tag`` was read from the RTL. Earlier
attempts at one unbounded proof over the whole of ``cbs_scorer`` were all
undecided: the equivalence checker in its reset mode (600 s), and ABC's PDR
on the shadow model with and without a schedule lemma (up to 780 s, frame 63
at most).
