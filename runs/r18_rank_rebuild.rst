..
   ============================================================================
   r18_rank_rebuild.rst : rank revision rebuilt with load-aware clock leaves
   ============================================================================

========================================================
Run r18: cbs4_rank_eco rebuilt after the clock-leaf fix
========================================================

1 Cause
=======

In run r15 the clock slew at TT rose from 38.8 to 51.4 ps, and the ingress
partial sum from ``job_snr_q[0]`` lost 29.9 ps although the ECO touched none
of its cells. The path was traced in the databases of runs r12 and r15 with
the sign-off extraction of each (func, SS, late values in ps).

==========================================  =======  =======  =======
Item                                        r12      r15      Change
==========================================  =======  =======  =======
Launch leaf ``clkbuf_leaf_170_clk`` sinks   28       59       +31
Launch leaf load (pins and wire)            16.4 fF  34.6 fF
Launch leaf output slew, SS                 41.5     75.9
Launch clock arrival                        377.5    395.3    +17.8
Clock to QN                                 111.5    123.0    +11.5
Data, QN to D (19 cells)                    658.5    659.3    +0.8
Required time                               1188.7   1189.1   +0.4
Slack                                       +41.2    +11.3    -29.9
==========================================  =======  =======  =======

The ECO hung 31 of its 56 ungated new registers on the launch leaf, the
nearest one, which doubled its sinks and load. The later and slower clock
edge at the launch flop made the loss. In the start tree no leaf of the
ungated clock carried more than 58 sinks (41 on a BUFx8 such as leaf 170),
nor more than 38.8 ps of slew at TT.

2 Fix
=====

The ECO's clock step (commit ba6231e, ``flow/rank_eco.tcl``) now keeps each
leaf within the sink count of its driver cell and within the slew that the
tree builder left in the leaf's tree, and takes the next nearest leaf when
the nearest would exceed either. ``cbs4_rank_eco`` was then rebuilt from the
same synthesized netlist (e24b6a79) on the same start database, and gave
final DEF 65e03423 and netlist 2228e6e7 with SIGNOFF PASS (30 checks,
``frozen`` applied, record within its tolerance). The release 1.4 run
rebuilt the level from a clean clone.

3 Before and after
==================

The table below compares the rebuilt layout with ``cbs4`` and with run r15.

==================================  ==========  ==========  ==========
Figure                              r12         r15         r18
==================================  ==========  ==========  ==========
Setup, func SS                      +33.7       +11.3       +9.6
Setup, shift SS                     +64.1       +64.2       +64.1
Hold, FF                            +10.5       +10.5       +10.5
Clock slew, TT                      38.8        51.4        38.8
Port skew, func SS                  14.3        14.0        14.0
Register skew                       33.3        33.4        33.4
Partial sum from ``job_snr_q[0]``   +41.2       +11.3       +27.2
Cells added, removed, resized       n/a         521/169/0   532/169/0
Nets routed again                   n/a         1,282       1,299
Hold buffers                        939         989         1,000
==================================  ==========  ==========  ==========

Leaf 170 now carries 41 sinks (13 new) and 24.3 fF, with 56.0 ps of slew at
SS. The block's worst setup path is now a scorer state path into the result
queue (``state[1]`` to ``entry_q[1][4]``), +9.6 ps against +17.8 ps in r15:
its cells are the same, and the wires of its rerouted start nets (_073882_,
_073883_ and a repair buffer) add 8.3 ps.

4 Open
======

Three slot leaves of the lanes' gated trees stay above their own tree's
start maximum by extraction (35.3, 36.9 and 32.4 ps at TT against 32.3,
32.9 and 31.1 ps), within the 60 ps limit. For lane 2 slot 0 every leaf was
over, so the step took the nearest. The rebuilt layout is not release 1.3's
(final DEF 211db6b3), so release 1.4 carries the rebuild.
