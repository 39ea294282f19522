..
   ============================================================================
   release_1.3.rst : release 1.3, four levels
   ============================================================================

==========================================
Release 1.3
==========================================

1 Commit and run
================

Release 1.3 is commit eb9c048. It holds four levels: ``cbs``, ``cbs4`` and
``cbs4_fast`` as released in 1.0, 1.1 and 1.2, and ``cbs4_rank_eco``, the
rank restriction revision of ``cbs4_top`` made as a functional ECO on the
final database of ``cbs4``.

A clean clone of commit 5f8c3cd ran ``make signoff`` on 15 cores with two
levels side by side (``SIGNOFF_JOBS=2``), each through synthesis and every
layout stage to GDS, the whole sign-off without ``--record``, the hand-off
views with their read-back, the project's own checks and the reports. The
three released levels passed in 77 minutes, with a peak of 10.0 GB for any
one process. The revision stopped at its first step: the equivalence
checker's list of changed endpoints left 3,620 points undecided in each of
its three tries, with ``cbs4_fast`` running beside it, and the list was
refused. The same two netlists gave 0 undecided points in run r15 and up to
27,617 in later tries, always with the same 107 differing points.

Commit eb9c048 changes only ``tools/eco_points.py``: the list no longer
stops on undecided points, whose count it prints, because the screen after
the patch step compares every endpoint and the sign-off's equivalence check
proves the ECO netlist. No file that the released levels' stages read
changed, so their results stand for eb9c048. The clone was moved to
eb9c048 and ``make LEVEL=cbs4_rank_eco signoff-level`` ran alone. Its
synthesized netlist, final DEF and final netlist are byte for byte those of
run r15.

2 Verdicts
==========

The sign-off ended at each level with::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbs4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbs4_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and, for the revision in the same clone at eb9c048::

   PASS  frozen       7 of 7 items passed, 343 s
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  gatesim      24 of 24 items passed, 442 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cbs4_rank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The revision passes one check more than the other levels, ``frozen``,
against the final DEF of ``cbs4``. Its record check held the 18 figures
that run r15 wrote and the two of the frozen table. The revision's patch
step in this run printed the same counts as run r15 (107 endpoints, 88
registers, 381 gates added, 169 removed, 4 proof rounds leaving 196 proved
matches), and its repair gave the same slacks (func -64.4 ps before,
+8.2 ps after).

The released levels were built byte for byte as released. The sha256 of
each level's synthesized netlist, final DEF and final netlist are listed
below.

================  ===============  ===============  ===============
Level             Synthesis        Final DEF        Final netlist
================  ===============  ===============  ===============
cbs               548ca818d3f6     c486873b9bfd     3c0166a03041
cbs4              9b3122e11c10     fbf62110677b     7ad765ab361b
cbs4_fast         d46f82c08643     d2a70950efff     7156d898165a
cbs4_rank_eco     e24b6a799315     211db6b3b2b0     9a03ca98905c
================  ===============  ===============  ===============

3 Own checks and views
======================

Every own check completed and passed at every level, the scan shift check
of ``cbs4`` among them (16 chains, longest 782, simulated in 11 s), which
did not complete in the release 1.2 run. The views were written and read
back at every level. At ``cbs4_rank_eco`` the
own checks gave the figures of run r15: 16 chains, the longest 814, all
shifting; no unknown control output in 205 cycles on the patched RTL and the
final netlist; strobe to port in 4 edges plus 1; spread 4.23 ps; monitor pin
drop 0.478%; SLVT 7.31%; 989 hold buffers. Its views went to
``build/cbs4_rank_eco/handoff`` under ``cbs4_top`` and were read back.

The figures of each level are those of its run record: r09 for ``cbs``,
r12 for ``cbs4``, r14 for ``cbs4_fast`` and r15 for ``cbs4_rank_eco``.

4 CI
====

A clean clone of commit db92b4a, whose CI steps are those of eb9c048, ran
``.ci/run`` alone in 11.3 minutes (680 s) and passed.
