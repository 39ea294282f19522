..
   ============================================================================
   release_1.5.rst : release 1.5, seven levels
   ============================================================================

==========================================
Release 1.5
==========================================

1 Commit and runs
=================

Release 1.5 is commit 8fc812a. It holds seven levels: ``cbs``, ``cbs4``,
``cbs4_fast``, ``cbs4_rank_eco``, ``cbs4_rank_spare`` and
``cbs4_scale_eco`` as released in 1.4, and the low-power grade ``cbs4_lp``
of run r19.

One clean clone, beside the lock of the limits so that the sign-off's lock
check applied at every level, with ``build/`` a link to a folder outside
the checkout, ran ``make -k signoff SIGNOFF_JOBS=2`` for the seven levels
on 15 cores: each level through synthesis and every layout stage to GDS,
the whole sign-off without ``--record``, the hand-off views with their
read-back, the project's own checks and the reports.

The clone was first made at commit d8ec424 (bb7c036 with the run table's
row of ``cbs4_lp``). Its first ``make signoff`` was stopped after 17
minutes, because the reports step of every level would have failed: the
placed power estimate's make file set ``POWER_NETLIST``, which the power
split also reads, to the placed netlist. Commit 8fc812a renames the
estimate's variable and changes nothing else, so the clone was moved to it
with its build folder, and ``make signoff`` started again. The content
stamps of the stages showed no input changed, so no stage that had ended
ran twice.

In that run the sign-off of ``cbs4`` was stopped by the kernel's memory
limit: the placed power estimate's simulator of ``cbs4_lp`` was being
compiled on the same machine beside two sign-offs. The estimate was
stopped, and ``cbs4`` and then ``cbs4_rank_eco``, which waits for it, ran
again in the same clone, beside the other levels. The ``make`` that ran
the other five levels therefore ended in an error for those two, after
137.9 minutes; the separate run of ``cbs4`` and ``cbs4_rank_eco`` took
39.7 and 52.2 minutes. Three levels ran side by side for about an hour,
and the machine's memory in use peaked at 36.8 of 47 GB.

2 Verdicts
==========

The sign-off ended at each level with::

   SIGNOFF PASS cbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cbs4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cbs4_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cbs4_rank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cbs4_rank_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cbs4_scale_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cbs4_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed at every level. The record check passed at every
level, holding 18 to 20 figures. The scale revision's ``frozen`` check allowed the 43 nets of its except
list, and its ``faults`` check caught all six planted faults of the
zero-scale check. Every own check completed and
passed at every level (scan shift, four-state, latency, spread, IR, SLVT,
outline, layout, and the spare checks at the spare base), the views were
read back (``views-check: PASS``), and the reports ran, the power split
among them.

The sha256 of each level's synthesized netlist, final DEF and final netlist
are listed below. The six released levels are byte for byte those of
release 1.4, and ``cbs4_lp`` is run r19's layout.

================  ===============  ===============  ===============
Level             Synthesis        Final DEF        Final netlist
================  ===============  ===============  ===============
cbs               548ca818d3f6     c486873b9bfd     3c0166a03041
cbs4              9b3122e11c10     fbf62110677b     7ad765ab361b
cbs4_fast         d46f82c08643     d2a70950efff     7156d898165a
cbs4_rank_eco     e24b6a799315     65e03423cee3     2228e6e7e540
cbs4_rank_spare   e24b6a799315     36d85c9c         2135f77c
cbs4_scale_eco    4139d6b416e3     60ebb829785d     dbbb76ec16e1
cbs4_lp           a80e206ffdc5     d2d800db         34f51a63
================  ===============  ===============  ===============

3 Power
=======

The sign-off's power of the workload at SS is listed below for each level.
It rests on the fake RAM abstracts and is an estimate.

================  ==========  ==========
Level             Total       Cells
================  ==========  ==========
cbs               82.77 mW    17.04 mW
cbs4              96.35 mW    21.32 mW
cbs4_fast         104.09 mW   23.64 mW
cbs4_rank_eco     96.43 mW    21.40 mW
cbs4_rank_spare   96.16 mW    21.13 mW
cbs4_scale_eco    96.16 mW    21.13 mW
cbs4_lp           49.54 mW    17.63 mW
================  ==========  ==========

The goals of ``cbs4_lp`` (at most 55 mW and 19.5 mW) passed.

4 Not run
=========

The placed power estimate (``make power-estimate``) is not part of
``make signoff`` and was not run in the release. CI ran on a clean clone of
d8ec424, whose sources differ from 8fc812a only in the power estimate's
variable name, in 22.1 minutes beside a sign-off, and on a clean clone of
9e0a86b (the release commit with its documents) alone in 14.5 minutes; both
passed.
