..
   ============================================================================
   r14_grade_closure.rst : cbs4_fast from placement to sign-off at 800 ps
   ============================================================================

===================================================
Run r14: cbs4_fast closed and signed off at 800 ps
===================================================

1 Run
=====

Run r14 took the placement of run r13 (runs/r13_trial_placement.rst)
through the clock tree, global and detailed routing, the ECO stage and the
final stage to GDS, with the flow of commit afc0974 at eight threads, and
signed it off with ``signoff/cbs4_fast.toml``. The first sign-off passed
every check but the record, which had no rows for the new level yet. The run
with ``--record`` wrote them::

   PASS  slack        36 of 36 items passed, 608 s
   PASS  clocks       10 of 10 items passed, 1360 s
   PASS  ir           2 of 2 items passed, 1614 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cbs4_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The views were written under ``cbs4_fast_top`` names and read back within
0.01 ps of the sign-off slacks, and every own check passed on
``build/cbs4_fast``.

The first start of the clock tree step stopped at the port buffer sizing,
which tried to swap the master of a buffer that the step had just marked
do-not-touch (ODB-0368). The sizing now lifts the mark for its trials and
sets it again; no figure of that start was kept.

2 Stages
========

Each stage's own report is listed below. Slack is at SS with the layout's
constraints, on estimated wires up to global route and on the sign-off
extraction from the ECO stage on.

==========================  ===========  ==========  =========================================
Stage                       Setup        Hold (FF)   Notes
==========================  ===========  ==========  =========================================
Placement, after repair     +13.6 ps     n/a         ideal clocks, SLVT 9.54%
Clock tree, after repair    +2.5 ps      +10.2 ps    SLVT 10.25%, 238 hold buffers inserted
Global route                +8.6 ps      +10.0 ps    one gcell edge a track over derated
Detailed route              n/a          n/a         0 violations, 658,858 um of wire
ECO, ``func`` / ``shift``   +18.6 ps     +9.8 ps     no edit in either mode
Final                       +10.9 ps     +9.8 ps     the flow's own report
Sign-off, ``func``          +19.2 ps     +9.8 ps     ``shift`` +59.5 ps
==========================  ===========  ==========  =========================================

Setup at global route was within 1.1% of the period, and no stage needed a
second pass. The RAM clock branches, built for the 55 ps lead of ``cbs4``,
led their drivers by 39.9 to 70.1 ps at SS and by 26.3 to 41.7 ps at FF
(build/cbs4_fast/cts.log). RAM input setup did not bind at any stage, so the
lead was kept.

3 Port buffers and hold buffers
===============================

The tree step sized the kept buffers at the two ports that feed enable
trees::

   Clock tree: port buffer at rpt_ready BUFx6f_ASAP7_75t_SL, -24.4 ps from the port (BUFx3_ASAP7_75t_SL: -24.5 ps)
   Clock tree: port buffer at in_valid BUFx6f_ASAP7_75t_SL, 62.5 ps from the port (BUFx3_ASAP7_75t_SL: 58.3 ps)

At ``rpt_ready`` the larger buffer gained only 0.1 ps: the path's delay lies
in the enable tree behind it, not in the port buffer. The repair that
followed rebuilt that tree and took the path to +2.6 ps at the tree and
+23.2 ps at sign-off. The port buffer was therefore not the limit that the
plan expected, though its sizing costs nothing and stays.

Hold buffers were counted by class on the final database (``make
LEVEL=cbs4_fast hold-classes``) and compared with ``cbs4``:

===========  ==========  ==========  ==========
Class        cbs4, r12   cbs4_fast   Change
===========  ==========  ==========  ==========
Scan shift   280         421         +141
RAM inputs   112         8           -104
Ports        0           0           0
Functional   547         438         -109
All          939         867         -72
===========  ==========  ==========  ==========

The plan expected faster SLVT data paths to add hold buffers. The total fell
instead. The RAM inputs lost almost all of theirs, and the branches led
their drivers by at least 26.3 ps at FF, against 21.0 ps at ``cbs4``. The scan class grew, because the grade's tree
and scan restitching differ from those of ``cbs4`` and the shift paths from
QN to SI that run between leaves changed with them. The functional and scan
shifts were not traced path by path.

4 Worst paths by class
======================

The sign-off endpoints at SS in ``func`` were sorted into the classes of the
closure plan (``make LEVEL=cbs4_fast class-paths``, endpoints under 60 ps).
No endpoint fails. The worst of each class is listed below beside the class
table of the trial placement.

============================  ===================  ===================
Class                         r13, before repair   r14, sign-off
============================  ===================  ===================
Report skid from rpt_ready    -81.5 ps             +23.2 ps
Ingress from ``in_*``         +101.1 ps            +36.9 ps
Ingress partial sums          -67.2 ps             +41.1 ps
Lane column                   -78.7 ps             +19.2 ps
Lane SNR                      -67.6 ps             +31.8 ps
Lane log2                     -89.3 ps             +37.9 ps
Lane rank and survivor        not failing          +59.8 ps
Scorer core                   -116.7 ps            +19.4 ps
Sorter merge                  -13.3 ps             +33.4 ps
Scan outputs, 400 ps bound    +101.3 ps            +91.0 ps
============================  ===================  ===================

The port paths at sign-off were +23.2 ps at ``rpt_ready``, +36.9 ps at
``in_valid``, +71.2 ps at the other ``in_*`` inputs, +93.6 ps at
``rpt_valid`` and ``rpt_data``, +168.0 ps at ``in_ready``, +109.3 ps at
``mon_data``, +283.6 ps at ``rst_n``, +139.7 ps at the scan inputs and
+91.0 ps at the scan outputs. The ten worst setup paths are in
build/cbs4_fast/worst_paths (``make reports``): lane column stages and the
scorer's reciprocal and dot product at +19.2 to +20.5 ps, then
``rpt_ready``.

5 Figures
=========

The figures of the grade are listed below beside those of ``cbs4``. Power,
the IR drop and every figure through the fake RAMs are estimates.

=============================  ==================  ==================
Figure                         cbs4, r12           cbs4_fast, r14
=============================  ==================  ==================
Setup SS, ``func``             +33.7 ps at 889     +19.2 ps at 800
Setup SS, ``shift``            +64.1 ps            +59.5 ps
Hold FF                        +10.5 ps            +9.8 ps
Port skew, ``func``            14.3 ps             8.3 ps (FF)
Clock slew, TT                 38.8 ps             39.7 ps
Insertion SS, TT, FF           354, 249, 190 ps    348, 247, 189 ps
IR drop VDD, VSS               1.17%, 2.20%        1.26%, 2.36%
Monitor pin drop               0.48%               0.50%
Monitor arrival spread         4.24 ps             6.17 ps
SLVT share                     7.35%               12.71%
Power, test=workload           96.3 mW             104.1 mW
Cell area                      9,401 um2           9,168 um2
=============================  ==================  ==================

Power rose by 8.0% for a clock 11.1% faster, and 80.4 mW of the 104.1 mW
are the macros' (the sign-off's figure macro_power_mw). The cell area is
233 um2 below that of ``cbs4``, of which the 72 fewer hold buffers are a
small part; the rest was not traced. The VSS drop of 2.36% is below the 2.44% that scaling all of
``cbs4``'s power with the clock would give.

Not run: a placement with regions, since no class was left for it, and a
measurement of the RAM clock leads on the final database (the figures above
are the tree step's estimate).
