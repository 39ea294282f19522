..
   ============================================================================
   release_1.1.rst : release 1.1, both levels
   ============================================================================

==========================================
Release 1.1
==========================================

1 Commit and run
================

Release 1.1 is commit ab3b7a7. It holds two levels: ``cbs``, the three-lane
block of release 1.0, unchanged, and ``cbs4``, the four-lane derivative
``cbs4_top``. A clean clone of the commit (``git clone``, with ``build``
linked to an empty folder) ran ``make signoff`` on 15 cores, which takes
each level in turn through synthesis, the floorplan, placement, the clock
tree, global and detailed routing, the ECO stage, the final stage and GDS,
the whole sign-off without ``--record``, the hand-off views with their
read-back, the project's own checks and the reports. The run took
126 minutes, with the clean-clone CI of Section 5 running beside it
for its first 24 minutes.

The figures that the record check compares were written by run r12 with
``--record`` (``runs/signoff.csv``), and the run held all of them at both
levels.

2 Verdicts
==========

The sign-off ended at each level with::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbs4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed at both levels, with the locked limits compared. The five
checks that do not apply are ``frozen`` (nothing is frozen), ``antenna``
(ASAP7 has no antenna rules), ``rebuilt`` (no view is listed), ``levels``
(no hardened block with a GDS of its own) and ``faults`` (no planted fault
is listed). The ``goals`` check held each level's die area to its goal
(43,861 of at most 43,862 um2 and 48,085 of at most 48,085 um2).

The three-lane build is that of release 1.0. Its synthesized netlist
(sha256 548ca818…), final DEF (c486873b…) and final netlist (3c0166a0…)
equal those of release 1.0, and its ECO stage made no edit. At ``cbs4`` the
ECO stage resized two cells on a scan output path::

   ECO func before: setup -22.1 ps, hold 10.5 ps, 0 slew and 0 capacitance violations
   ECO func edits: 2 cells added or resized
   ECO func after: setup 19.8 ps, hold 10.5 ps, 0 slew and 0 capacitance violations
   ECO shift edits: 0 (every margin met)

3 Figures
=========

The sign-off figures of the release run are listed below.

==========================  ==================  ==================  ==================
Figure                      cbs                 cbs4                Limit
==========================  ==================  ==================  ==================
Setup slack, SS, func       +24.0 ps            +33.7 ps            0
Setup slack, SS, shift      +71.4 ps            +64.1 ps            0
Hold slack, FF              +11.0 ps            +10.5 ps            0
Clock slew, TT              47.6 ps             38.8 ps             60 ps
Port skew, func SS          9.6 ps              14.3 ps             44.45 ps
Mean insertion, SS          333 ps              354 ps              none
Die area                    43,861 um2          48,085 um2          goal of each level
IR drop VDD, VSS            1.01%, 2.13%        1.17%, 2.20%        3% (estimate)
Power, test=workload        82.8 mW             96.3 mW             none
Column rate                 99.66%              100.12%             99%
Cell area                   7,869 um2           9,401 um2           none
Hold buffers                768                 939                 about 1,000 (plan)
Testbench runs              10, 20 on netlists  12, 24 on netlists  all pass
==========================  ==================  ==================  ==================

The project's own checks (``make check-own``) passed at both levels with the
figures below. The utilization is the check's measure on the placed
block.

==========================  ==================  ==================  ==================
Figure                      cbs                 cbs4                Limit
==========================  ==================  ==================  ==================
Monitor arrival spread      2.24 ps             4.24 ps             30 ps
Monitor pin drop, SS        0.32%               0.48%               2% (estimate)
SLVT share                  6.36%               7.35%               35%
Outline W/H, utilization    1.301, 53.8%        1.301, 54.3%        level outline
Scan chains                 16, longest 657     16, longest 782     1,300
Unknown control outputs     0 of 205 cycles     0 of 205 cycles     0
Strobe to port              4 edges, 5 with     4 edges, 5 with     5
                            a late first stage  a late first stage
==========================  ==================  ==================  ==================

4 Views
=======

``make views`` wrote each level's views from its signed-off database and the
sign-off extraction, ``cbs_top`` in ``build/cbs/handoff`` and ``cbs4_top``
in ``build/cbs4/handoff``, each timing model in a session of its own, and
read each back (``views-check: PASS`` at both levels). Lines of the
``cbs4`` read-back follow::

   provenance cbs4_top.def: sha256 equals the sign-off input build/cbs4/final/cbs4_top.def
   provenance cbs4_top.gds: sha256 equals the sign-off input build/cbs4/final/cbs4_top.gds
   sdc cbs4_top_func.sdc: 964 lines, 428 port delays with a concrete value and a reference register, no source, no /opt/signoff
   sdc cbs4_top_shift.sdc: 965 lines, 64 port delays with a concrete value and a reference register, no source, no /opt/signoff
   time func  ss setup:   33.70 ps, sign-off   33.70 ps, difference  -0.00 ps (limit 17.8)
   time func  ff hold :   10.47 ps, sign-off   10.47 ps, difference  -0.00 ps (limit 17.8)
   time shift ss setup:   64.13 ps, sign-off   64.13 ps, difference  -0.00 ps (limit 17.8)
   time shift ff hold :   10.47 ps, sign-off   10.47 ps, difference  -0.00 ps (limit 17.8)
   lef pins east  M4: 66
   lef pins west  M4: 134
   lef pins VDD: 29 rectangles on M9, 29 across the full height
   lef obstruction M7: 1 rectangles, 100.0% of the block
   lef obstruction M9: 0 rectangles, 0.0% of the block
   liberty cbs4_top_ss: 254 ports, 98 Reg_Clk_to_Q, 132 hold, 1 period, 149 setup, 1 width
   liberty cbs4_top_ff: 254 ports, 98 Reg_Clk_to_Q, 132 hold, 1 period, 149 setup, 1 width
   gds reference fakeram7_256x32: 4 placements with no layout, 4 in the netlist
   gds reference fakeram7_64x256: 8 placements with no layout, 8 in the netlist
   gds reference fakeram_256x64: 4 placements with no layout, 4 in the netlist
   gds reference margin_monitor: 1 placements with no layout, 1 in the netlist
   outline cbs4_top: level 250.128 x 192.240 um, lef 250.128 x 192.240, def 250.128 x 192.240, gds 250.128 x 192.240

At both levels every mode and corner timed from the views agreed with the
sign-off within 0.01 ps. The views are described in doc/integration.rst,
Sections 2 and 13.

5 Not run
=========

``make ci`` ran on another clean clone of the release commit, through
``.ci/run`` with an empty HOME, and passed (exit 0, 23.8 minutes beside the
release run). The DRC deck ran on the windows that sign-off samples (104 of
520 at ``cbs4``), not on the whole die. The figures through the fake RAMs
and the IR drop are estimates (typical-only RAM views, assumed bump array).
Mutant 15 of the four-lane draw survives (runs/mutants_cbs4.rst). The RAM
clock lead at FF was not measured on the final database (run r12).
