..
   ============================================================================
   release_1.2.rst : release 1.2, three levels
   ============================================================================

==========================================
Release 1.2
==========================================

1 Commit and run
================

Release 1.2 is commit 2e1593d. It holds three levels: ``cbs`` and ``cbs4``
as released in 1.0 and 1.1, and ``cbs4_fast``, the four-lane block closed at
800 ps (1.25 GHz) in the outline of ``cbs4``. A clean clone of the commit
ran ``make signoff`` on 15 cores with the three levels side by side
(``SIGNOFF_JOBS`` was 3 at that commit), each through synthesis, the
floorplan, placement, the clock tree, global and detailed routing, the ECO
stage, the final stage and GDS, the whole sign-off without ``--record``,
the hand-off views with their read-back, the project's own checks and the
reports.

Two steps of that run had to be repeated in the same clone, with no file
changed:

* With three full sign-offs at once the machine's 47 GB ran out, and the
  kernel stopped the sign-off of ``cbs4`` after 438 s (``crossings`` had
  passed). Once the other two levels had left their sign-off, ``make
  LEVEL=cbs4 signoff-level`` ran again. Every stage's stamp held, so no
  layout step ran again, and the sign-off, views, own checks and reports
  ran from the beginning.
* The scan shift check of ``cbs4_fast``, and then that of the repeated
  ``cbs4`` run, stopped when its simulator build passed its 25-minute limit
  beside other levels' builds, and the check failed as it must when it
  cannot run. ``make LEVEL=cbs4_fast check-own reports`` ran again and
  passed. ``make LEVEL=cbs4 check-own reports`` ran again, alone: its
  build now finished, but the shift simulation stopped at its 600 s limit,
  so the scan check of ``cbs4`` did not complete in this release run. The
  same final netlist (sha256 7ad765ab…) passed it in run r12 and in release
  1.1. The miss stands in signoff/pending, and the unknown-output, latency
  and report steps that follow it in ``make`` were not run at ``cbs4`` in
  this release, so their ``cbs4`` figures below are those of release 1.1
  on the same netlist.

The default of ``SIGNOFF_JOBS`` is now 1, so that ``make signoff`` takes the
levels in turn. The figures that the record check compares were written by
runs r09 (``cbs``), r12 (``cbs4``) and r14 (``cbs4_fast``) with
``--record`` (``runs/signoff.csv``), and the run held all of them.

2 Verdicts
==========

The sign-off ended at each level with::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbs4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbs4_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed at every level, with the locked limits compared. The five
checks that do not apply are ``frozen`` (nothing is frozen), ``antenna``
(ASAP7 has no antenna rules), ``rebuilt`` (no view is listed), ``levels``
(no hardened block with a GDS of its own) and ``faults`` (no planted fault
is listed). The ``goals`` check held the die areas to their goals (43,861
of at most 43,862 um2, and 48,085 of at most 48,085 um2 at both four-lane
levels).

The released levels were built byte for byte as released. The sha256 of
each level's synthesized netlist, final DEF and final netlist are listed
below. At ``cbs`` they equal those of release 1.0. At ``cbs4`` the netlist
equals a synthesis of commit ab3b7a7 (``make LEVEL=cbs4
release-netlist-rebuild``), and the final DEF and netlist equal those of
run r12, whose flow inputs are those of commit ab3b7a7. At ``cbs4_fast``
the final DEF equals that of run r14.

============  ===============  ===============  ===============
Level         Synthesis        Final DEF        Final netlist
============  ===============  ===============  ===============
cbs           548ca818d3f6     c486873b9bfd     3c0166a03041
cbs4          9b3122e11c10     fbf62110677b     7ad765ab361b
cbs4_fast     d46f82c08643     d2a70950efff     7156d898165a
============  ===============  ===============  ===============

The grade's synthesized netlist differs from that of ``cbs4`` only in the
top module's name (``make LEVEL=cbs4_fast grade-netlist``). Its ECO stage
made no edit in either mode; at ``cbs4`` it resized two cells on a scan
output path, as in release 1.1.

3 Figures
=========

The sign-off figures of the release run are listed below. Figures through
the fake RAMs, the IR drop and the power are estimates.

==========================  ==================  ==================  ==================  ==================
Figure                      cbs                 cbs4                cbs4_fast           Limit
==========================  ==================  ==================  ==================  ==================
Period, func                889 ps              889 ps              800 ps              level
Setup slack, SS, func       +24.0 ps            +33.7 ps            +19.2 ps            0
Setup slack, SS, shift      +71.4 ps            +64.1 ps            +59.5 ps            0
Hold slack, FF              +11.0 ps            +10.5 ps            +9.8 ps             0
Clock slew, TT              47.6 ps             38.8 ps             39.7 ps             60 ps
Port skew, func SS          9.6 ps              14.3 ps             5.5 ps              5% of the period
Mean insertion, SS          333 ps              354 ps              348 ps              none
IR drop VDD, VSS            1.01%, 2.13%        1.17%, 2.20%        1.26%, 2.36%        3%
Power, test=workload        82.8 mW             96.3 mW             104.1 mW            none
Column rate                 99.66%              100.12%             100.12%             99%
Cell area                   7,869 um2           9,401 um2           9,168 um2           none
Mutants, all and control    96.7%, 95%          93.3%, 95%          93.3%, 95%          85%, 70%
Coverage, lines, branches   99.1%, 99.0%        99.4%, 99.2%        99.4%, 99.2%        90%
Testbench runs              10, 20 on netlists  12, 24 on netlists  12, 24 on netlists  all pass
==========================  ==================  ==================  ==================  ==================

The project's own checks (``make check-own``) gave the figures below. The
utilization is the check's measure on the placed block. At ``cbs4`` the
scan chains, unknown control outputs, strobe to port and hold buffers were
not measured in this run (Section 1); the column gives release 1.1's
figures on the same final netlist, marked (r).

==========================  ==================  ==================  ==================  ==================
Figure                      cbs                 cbs4                cbs4_fast           Limit
==========================  ==================  ==================  ==================  ==================
Monitor arrival spread      2.24 ps             4.24 ps             6.17 ps             30 ps
Monitor pin drop, SS        0.32%               0.48%               0.50%               2% (estimate)
SLVT share                  6.36%               7.35%               12.71%              35%
Outline W/H, utilization    1.301, 53.8%        1.301, 54.3%        1.301, 53.7%        level outline
Scan chains                 16, longest 657     16, 782 (r)         16, longest 782     1,300
Unknown control outputs     0 of 205 cycles     0 of 205 (r)        0 of 205 cycles     0
Strobe to port              4 edges, 5 with     4 edges, 5 with     4 edges, 5 with     5
                            a late first stage  a late first stage  a late first stage
                                                (r)
Hold buffers                768                 939 (r)             867                 none
==========================  ==================  ==================  ==================  ==================

4 Views
=======

``make views`` wrote each level's views from its signed-off database and the
sign-off extraction, into ``build/LEVEL/handoff``, each timing model in a
session of its own, and read each back (``views-check: PASS`` at every
level). At every level each mode and corner timed from the views agreed
with the sign-off within 0.01 ps. Lines of the ``cbs4_fast`` read-back
follow::

   time func  ss setup:   19.23 ps, sign-off   19.23 ps, difference  -0.00 ps (limit 16.0)
   time func  ff hold :    9.78 ps, sign-off    9.78 ps, difference  -0.00 ps (limit 16.0)
   time shift ss setup:   59.53 ps, sign-off   59.53 ps, difference  -0.00 ps (limit 16.0)
   liberty cbs4_fast_top_ss: 254 ports, 98 Reg_Clk_to_Q, 132 hold, 1 period, 149 setup, 1 width

5 Not run
=========

The scan shift check of ``cbs4`` did not complete (Section 1,
signoff/pending). ``make ci`` ran on another clean clone of the release commit, through
``.ci/run`` with an empty HOME, and passed (exit 0, 22.1 minutes with the
release run beside it, at lower priority). The DRC deck ran on the windows
that sign-off samples, not on the whole die. The figures through the fake
RAMs and the IR drop are estimates (typical-only RAM views, assumed bump
array). Mutant 15 of the four-lane draw survives at both four-lane levels
(runs/mutants_cbs4.rst). The RAM clock leads at FF were not measured on the
final databases.
