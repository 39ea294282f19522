..
   ============================================================================
   release_1.4.rst : release 1.4, six levels
   ============================================================================

==========================================
Release 1.4
==========================================

1 Commit and runs
=================

Release 1.4 holds six levels: ``cbs``, ``cbs4`` and ``cbs4_fast`` as
released in 1.0, 1.1 and 1.2, ``cbs4_rank_eco`` as rebuilt after the
clock-leaf fix of run r18, the spare-cell base ``cbs4_rank_spare`` and the
metal-only revision ``cbs4_scale_eco``.

The levels were built from clean clones with ``make signoff`` on 15 cores,
each through synthesis and every layout stage to GDS, the whole sign-off
without ``--record``, the hand-off views with their read-back, the
project's own checks and the reports. The clones lay outside the project's
folder, so the sign-off's lock check had no lock to compare and was not
applicable there. The lock was compared in CI on the release commit and in
runs r16 and r17.

=====================  ==========  ======================================================
Levels                 Commit      Run
=====================  ==========  ======================================================
cbs                    9e396e1     two levels side by side; ``cbs4`` beside it was
                                   stopped by the kernel's memory limit while a third
                                   sign-off ran on the machine, and was run again
cbs4, cbs4_fast,       8119276     one level at a time in the same clone, moved to
cbs4_rank_eco                      8119276
cbs4_rank_spare        9540f11     one level at a time in a second clone
cbs4_scale_eco         7e88a8a     the same clone, moved to 7e88a8a after its first run
                                   stopped at the scan check on the netlist's fill cells
=====================  ==========  ======================================================

The commits after 9e396e1 change no file that the stages of ``cbs``,
``cbs4``, ``cbs4_fast``, ``cbs4_rank_eco`` or ``cbs4_rank_spare`` read:
they add the scale revision's steps, checks and reports, the spare list
(which ``cbs4_rank_spare``'s views already wrote at 9540f11), and documents.
The content stamps of each stage show it: no layout stage of these levels
ran twice in a clone. Commit 7e88a8a changes only the scale revision's patch
step, so ``cbs4_scale_eco`` ran from it, from its first step on.

2 Verdicts
==========

The sign-off ended at each level with::

   SIGNOFF PASS cbs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cbs4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cbs4_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cbs4_rank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cbs4_rank_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       16 of 16 items passed, 371 s
   SIGNOFF PASS cbs4_scale_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check passed at every level (18 to 21 items). The scale
revision's ``frozen`` check allowed the 43 nets of its except list (V1
vias counted as M1 changes, runs/r17_scale_eco.rst), and the GDS XOR of its
held layers against the base was empty.

The sha256 of each level's synthesized netlist, final DEF and final netlist
are listed below. The first three levels are byte for byte as released.
``cbs4_rank_eco`` is the rebuild of run r18, not release 1.3's layout
(final DEF 211db6b3), and ``cbs4_rank_spare`` is run r16's layout.

================  ===============  ===============  ===============
Level             Synthesis        Final DEF        Final netlist
================  ===============  ===============  ===============
cbs               548ca818d3f6     c486873b9bfd     3c0166a03041
cbs4              9b3122e11c10     fbf62110677b     7ad765ab361b
cbs4_fast         d46f82c08643     d2a70950efff     7156d898165a
cbs4_rank_eco     e24b6a799315     65e03423         2228e6e7
cbs4_rank_spare   e24b6a799315     36d85c9c         2135f77c
cbs4_scale_eco    4139d6b416e3     60ebb829         dbbb76ec
================  ===============  ===============  ===============

3 Own checks and views
======================

Every own check completed and passed at every level, and the views were
written and read back. At ``cbs4_rank_eco`` the own checks gave the figures of run r18: 16
chains, the longest 814, spread 4.23 ps, monitor pin drop 0.478%, 1,000
hold buffers. At ``cbs4_rank_spare`` the spare checks passed
(94 clusters, reach 14.44 um, every ingress count met), the scan check
found 16 chains of at most 787 flip-flops with the 94 spare flip-flops
outside them, and the views include the spare list. At ``cbs4_scale_eco``
the scan, four-state, latency, spread, IR, SLVT and outline checks passed,
the GDS XOR of the held layers was empty and saw a planted M1 square, the
metal-only steps passed their small cases and refused every bad input, and
the spare list gives 40 used and 1,507 free spares. The figures are those
of runs r09 (``cbs``), r12 (``cbs4``), r14 (``cbs4_fast``), r18
(``cbs4_rank_eco``), r16 and r17.

4 CI
====

A clean clone of commit e8c6ada ran ``.ci/run`` with an empty HOME in
13.2 minutes (793 s) and passed, with the sign-off of ``cbs4_rank_eco``
running beside it, so the time was not taken alone. It compared the lock
of every level (``PASS lock 3 of 3`` twelve times), ran the spare base's
flow through placement with its spare checks and netlist comparison, and
the scale revision's patches, stall run, metal-only cases, equivalence
proof and early sign-off. The commits after e8c6ada change documents and
records only. A clean clone of the release commit ce5578b then ran
``.ci/run`` alone on the machine in 17.1 minutes (1,024 s) and passed.
