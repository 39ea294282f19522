..
   ============================================================================
   r16_rank_spare.rst : spare-cell base built and signed off
   ============================================================================

==================================================
Run r16: cbs4_rank_spare built with spare cells
==================================================

1 Run
=====

Run r16 built the base ``cbs4_rank_spare`` (specification Section 16.2):
the rank revision's patched sources, synthesized with the settings of
``cbs4``, placed and routed in the outline and pins of ``cbs4`` with the
spare step after global placement and the committed mix of
``flow/spare_mix.tcl``. It took the flow of commit 950661d at eight
threads. The sign-off with ``--record`` passed 28 checks, and the figures
were committed with 9e396e1. A clean clone of commit 9540f11 built the
level again in the release 1.4 run, with the same final DEF (sha256
36d85c9c), the same sign-off verdict, and every own check passing::

   SIGNOFF PASS cbs4_rank_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS spare_count    94 clusters, each with the mix of spare_mix.tcl
   PASS spare_reach    largest distance from a standard cell to a full cluster 14.44 um, limit 15.0 um
   PASS spare_ingress  free spares within 20.0 um of the 86 registers of the trial patch, found/needed:
                       nand3 39/36, nand2 26/16, nor3 26/16, nor2 25/4, aoi22 26/4, inv 24/4

The synthesized netlist equals that of ``cbs4_rank_eco`` byte for byte
(``make LEVEL=cbs4_rank_spare same-netlist``).

2 Spare cells
=============

The spare step placed 94 clusters on a triangular grid of 24 um, each with
its tie cell, and 1,641 cells in all (1,547 spares and 94 tie cells,
202.2 um2). Control clusters near the ingress, the report and the scorer's
control hold three NAND3, two NOR3 and two AOI22 and the drive-2 kinds.
Every spare flip-flop is a sink of the ungated clock with D, SI and SE
tied low and is left out of the scan chains: the scan check counts 12,675
scan flip-flops, 12,581 in 16 chains (at most 787 a chain) and 94 spares
outside them. The spares are drawn in doc/cbs4_rank_spare_spares.png and
listed in the hand-off views (``cbs4_top_spares.csv``).

An earlier build (run 2 of the base, first mix with one NAND3 and one
NOR3 a cluster) signed off with setup +22.9 ps, but the trial of the fix
took spares 100 to 220 um from their neighbours on it and missed by up to
102 ps. The committed mix comes from that trial.

3 Results
=========

The figures below come from the sign-off of run r16 and the reports of the
release run.

==============================  ==================  ==============
Figure                          Run r16             Limit
==============================  ==================  ==============
Setup, func at SS               +12.5 ps            0
Setup, shift at SS              +67.5 ps            0
Hold, FF                        +11.2 ps            0
Clock slew, TT                  43.3 ps             60
Register skew, SS               24.5 ps
Port skew, func SS              12.4 ps             40
IR drop (estimate)              2.19%               3%
Monitor spread                  5.54 ps             30
Monitor pin drop (estimate)     0.471%              2%
SLVT share                      7.47%               35%
Utilization, placed             54.77%              53 +- 2%
Cell area                       9,616 um2
Power (estimate)                96.2 mW
Hold buffers                    1,121 (scan 360, RAM 90, functional 671)
==============================  ==================  ==============

The worst setup path is a lane column path (+12.5 ps), then the
``rpt_ready`` skid (+21.6 ps) and a scorer core path (+26.7 ps). The spare
clusters cost about 10 ps of setup against run 2, whose worst lane path
was +22.9 ps. The scan restitch after the tree does not skip spare
flip-flops, so ``flow/spares_cts.tcl`` swaps them to another scan flop of
the same footprint around it. That is a workaround, noted as open.
