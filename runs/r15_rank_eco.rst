..
   ============================================================================
   r15_rank_eco.rst : rank restriction ECO on the routed cbs4 block
   ============================================================================

====================================================
Run r15: cbs4_rank_eco made as an ECO and signed off
====================================================

1 Run
=====

Run r15 made the revision ``cbs4_rank_eco`` (specification Section 15) as a
functional ECO on the final database of ``cbs4``, which ``make`` rebuilt
from the released sources with its final DEF (sha256 fbf62110) and netlist
(7ad765ab) those of release 1.1. The patches of commits 29496a4 and
2325f0c were applied to a copy of the sources, and the copy was
synthesized with the settings of ``cbs4`` at 889 ps. The ECO took the flow
of commit 4d00cbb at eight threads. Its sign-off with
``signoff/cbs4_rank_eco.toml`` passed 29 checks with the ``frozen`` check
applied, and failed only the record check, which had no rows for the new
level yet. The run with ``--record`` wrote them.

2 Patch
=======

Synthesis maps the whole block afresh. The patched netlist has 51,933 cells
and 12,581 registers against 52,553 and 12,497 for ``cbs4``, and its
estimate misses 889 ps by 53 ps against 15 ps, on a lane column path that the
patch does not touch. The patch is therefore not the difference of the two
netlists. The equivalence checker compared them register by register and
listed the endpoints whose function changed. They are listed below.

===============================================  =========  =============================
Endpoints                                        Count      Cause
===============================================  =========  =============================
Result queue, winner fields of both entries      96         count-0 result word
Ingress error valid and code                     5          type-6 decode
Scorer state, bits 1 and 2                       2          empty set straight to RESULT
Lane issue marker, one a lane                    4          exclusion at issue
New registers                                    88         exclusion in every stage
===============================================  =========  =============================

The plan estimated about 90 flip-flops and 150 gates. The patch has 88 new
flip-flops. Synthesized alone, the changed modules gain 267 combinational
cells, of which 88 are the output inverters that the flop mapping adds to
each new register, so about 179 gates against the plan's 150; the job
queue's write enables and read multiplexer and the 48-bit result mask
account for the excess. In the layout the patch added 381 gates (86
inverters) and removed 169, a net gain of 212.

The four unread ``snr_m`` bits of lanes 2 and 3 are in the start block but
not in the patched netlist. They stay in the layout and in their chains,
and the sign-off's equivalence check lists them as registers of the final
netlist without a partner.

The patch copied the fan-in cones of those endpoints and the new registers
out of the patched netlist. A net of the start block stood in for a net of a
cone where the start block's own netlist, simulated under 16,384 random
states with ``scan_en`` low, gave the same value and the equivalence checker
proved both fan-in cones equal. Four rounds of proof banned three matches
and left 196 proved ones. The patch added 381 gates and 88 scan flip-flops
and removed 169 gates that no longer drove anything. The random-state
screen after the patch step found no differing endpoint of 15,290.

3 Three ways of taking start cells
==================================

The first two ECO netlists failed the sign-off's equivalence check at the
same 23 registers (the ingress error valid and code, the 16 carrier
exclusions and the scorer state bits 1 and 2), and the gate-level
simulation failed every test. The causes and fixes are listed below.

=====  ====================================  =========================================  ==========================
Try    Start cells taken by                  Cause of the failure                       Result
=====  ====================================  =========================================  ==========================
1      structure, through the synthesis      The layout's repairs reuse names: an       23 registers differ,
       names of the start block's gates      inverter of synthesis had become the       gate-level tests fail
                                             second half of an inverter pair, so its
                                             name carried the complement.
2      value under 16,384 random states of   A taken net differs from the patched       23 registers differ,
       the start block's own netlist         netlist's only when an 8-bit count         gate-level tests fail
                                             stands at 254 in one ingress state,
                                             which random states did not reach.
3      value, and each match proved equal    none                                       equivalence and gate-level
       by the equivalence checker                                                       simulation pass
=====  ====================================  =========================================  ==========================

A first form of the patch that copied whole cones without taking any start
net rebuilt the scorer's prune decision from the score registers in 17
unsized levels and missed setup by 292 ps before repair. Taking proved start
nets keeps the patch to the changed logic.

4 Stages
========

Slack is at SS on the sign-off extraction, with each mode's sign-off
constraints.

=======================================  ===========  ==========  ============================================
Stage                                    Setup        Hold (FF)   Notes
=======================================  ===========  ==========  ============================================
Patch, ``func``, before repair           -64.4 ps     -2.4 ps     85 slew violations on nets that the patch
                                                                  loaded
Repair, ``func``                         +8.2 ps      +10.5 ps    60 cells added or resized, no start cell
                                                                  touched
Repair, ``shift``                        +64.1 ps     +10.5 ps    no edit
Sign-off, ``func`` / ``shift``           +11.3 ps     +10.5 ps    ``shift`` +64.2 ps
=======================================  ===========  ==========  ============================================

The worst path before repair ran from ``header_q[26]`` through a start gate
(``_092244_``, AO21x1) whose output the patch loaded from 4 to 17 pins, at
194 ps of slew, into the copied error code logic. The repair buffered that
net and sized the new cells. An earlier form of the repair step, before the
proved matches, needed 24 threshold swaps of start cells to close at
+11.2 ps. The final one needed none.

5 Frozen figures
================

The sign-off compares the final DEF with that of ``cbs4``. The figures and
the ECO's goals are listed below.

======================  ======  ======  ====================================================
Figure                  Value   Goal    Cells
======================  ======  ======  ====================================================
``cells_moved``         0       0       every start cell locked during legalization
``cells_added``         521     600     88 registers, 381 gates, 52 repair buffers
``cells_removed``       169     200     gates left without a load, listed under except
``cells_resized``       0       100     no threshold swap was needed
``nets_rerouted``       1,282   1,500   patch and repair
======================  ======  ======  ====================================================

The items ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``
and ``clock_tree`` all show 0 changes beyond the except list, which
allows the 169 removed gates and the 88 new sinks of the tree.

6 Figures before and after
==========================

The figures of ``cbs4`` (run r12, whose database this is) and of the
revision are listed below. The IR drop and the power rest on the fake RAM
abstracts and are estimates.

======================================  ======================  ======================
Figure                                  cbs4 (r12)              cbs4_rank_eco (r15)
======================================  ======================  ======================
Setup, SS, ``func`` / ``shift``         +33.7 / +64.1 ps        +11.3 / +64.2 ps
``scan_out`` in ``func``, SS            +33.7 ps                +33.7 ps
Hold, FF                                +10.5 ps                +10.5 ps
Port skew, ``func``, SS                 14.3 ps                 14.0 ps
Clock slew, TT                          38.8 ps                 51.4 ps
IR drop, VDD / VSS                      1.17% / 2.20%           1.17% / 2.20%
Power, test=workload                    96.3 mW                 96.4 mW
Cell area, standard cells               9,401 um2               9,458.8 um2
Registers                               12,497                  12,581 (+4 kept)
Hold buffers                            939                     989
SLVT share                              7.35%                   7.31%
Scan chains                             16, at most 782         16, at most 814
======================================  ======================  ======================

The clock slew rose because each new register hangs on the nearest leaf of
its clock, with no tree rebuilt. The worst pin is a new job queue flop
(``entry_q[1][29]``), at 51.4 ps against the 60 ps limit.

7 Setup and hold by class
=========================

The revision's endpoints under 60 ps in ``func`` at SS are listed below by
class (``make LEVEL=cbs4_rank_eco class-paths``), beside the worst path of
the class at ``cbs4`` in run r12 where its ten worst paths show it.

============================  =========  =================  ===============================================
Class                         Failing    Worst, r15         Worst at cbs4, r12
============================  =========  =================  ===============================================
Scan outputs                  0          +33.7 ps           +33.7 ps, the same ``scan_out[11]`` path
Report skid from rpt_ready    0          +48.6 ps           not among r12's ten worst
Ingress partial sums          0          +11.3 ps           +41.2 ps
Lane column                   0          +38.1 ps           +40.9 ps
Lane SNR                      0          +45.6 ps           not among r12's ten worst
Lane log2                     0          +44.1 ps           +44.1 ps
Lane rank and survivor        0          +43.4 ps           not among r12's ten worst
Scorer core                   0          +42.8 ps           +42.8 ps
Other (result queue)          0          +17.8 ps           not among r12's ten worst
============================  =========  =================  ===============================================

The ``scan_out`` paths in ``func`` are unchanged, since no new register ends
a chain: each one is stitched in before an existing flop of its unit. The
worst path is now the ingress partial sum from ``job_snr_q[0]``, 29.9 ps
worse than at ``cbs4``. Its cells were not touched, but the 52 new ingress
registers hang on that unit's clock leaves, and the worst clock slew of the
block is now on one of them; the path was not traced further. The next class
is the result queue behind the count-0 mask from the scorer state (+17.8 ps).
Shift is limited by the monitor crossing as before (+66.6 ps), and hold at
FF by the same scan link as at ``cbs4`` (+10.5 ps).

The hold buffers by class are listed below (``make hold-classes``).

=================  ==========  ==============
Class              cbs4, r12   r15
=================  ==========  ==============
Scan shift         280         330
RAM inputs         112         112
Ports              0           0
Functional         547         547
All                939         989
=================  ==========  ==============

The 50 new scan-class buffers are on the scan links into and out of the new
registers, which join chains on other clock leaves than their neighbours.

8 Own checks
============

Every own check passed on ``build/cbs4_rank_eco``. The scan check traced and
shifted 16 chains, the longest 814 flip-flops against 782 at ``cbs4``, with
12,585 scan flops in chains and none left out. The four-state check found no
unknown control output in the 205 cycles after reset on the patched RTL and
on the final netlist, and the strobe reached the port in 4 edges plus 1 for
late resolution. The monitor's code arrival spread was 4.23 ps (4.24 ps at
``cbs4``), its pin drop 0.478%, and SLVT was 7.31% of the cells. The views
were written under ``cbs4_top`` into ``build/cbs4_rank_eco/handoff`` and
read back, with setup at SS in ``func`` equal to sign-off's (11.34 ps).

9 What failed or was not checked
================================

* The functional matches are proved one by one on their cones. The list of
  changed endpoints is the equivalence checker's diagnosis. Once, with a
  sign-off running beside it, the diagnosis left points undecided and the
  list was refused; the comparison is now repeated up to three times.
* The clock slew margin fell from 21.2 to 8.6 ps, and the ingress partial
  sum lost 29.9 ps. No leaf was split, and the cause of the partial sum's
  loss was not traced past the new sinks on its leaves.
* Figures through the fake RAMs and the IR drop are estimates.

10 Count of added cells in the picture
======================================

The picture doc/cbs4_rank_eco_eco_cells.png first said 523 cells added,
against 521 in the ``frozen`` figure and in this record. Both count the
cells of the revision's final DEF whose names are not in the final DEF of
``cbs4``, with fillers and decaps left out. The picture had been drawn at
commit 70a1928, before the ECO's last repair changes of this run, and was not
drawn again from the final database. That earlier database is no longer at
hand, so which two cells made the difference was not traced. Drawn again with
``make LEVEL=cbs4_rank_eco eco-picture`` from the final DEF of run r15
(sha256 211db6b3), it gives 521 cells added and 169 removed, the figures of
the ``frozen`` check.
