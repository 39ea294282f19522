..
   ============================================================================
   release_1.0.rst : release 1.0 of the block
   ============================================================================

==========================================
Release 1.0
==========================================

1 Commit and run
================

Release 1.0 is commit 031e765. A clean clone of that commit
(``git clone``, with ``build`` linked to an empty folder) ran ``make
signoff``: synthesis, the floorplan, placement, the clock tree, global and
detailed routing, the ECO stage, the final stage and GDS, then the whole
sign-off without ``--record``, the hand-off views with their read-back, the
project's own checks and the reports. The run is run r09's flow, repeated,
and its figures equal those that run r09 recorded in ``runs/signoff.csv``.

2 Verdict
=========

The sign-off ended with::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed, with the locked limits compared. The five checks that do
not apply are ``frozen`` (the configuration freezes nothing), ``antenna``
(ASAP7 has no antenna rules), ``rebuilt`` (no view is listed), ``levels``
(no hardened block with a GDS of its own) and ``faults`` (no planted fault is
listed).

The ECO stage read the sign-off extraction of the routed database and made
no edit::

   ECO before: setup 21.5 ps, hold 11.0 ps, 0 slew and 0 capacitance violations
   ECO edits: 0 (every margin met)

3 Figures
=========

The figures of the release run are listed below.

==========================  ==================  =====================
Figure                      Value               Limit
==========================  ==================  =====================
Setup slack, SS, func       +24.0 ps            0
Setup slack, SS, shift      +71.4 ps            0
Hold slack, FF              +11.0 ps            0
Clock slew, TT              47.6 ps             60 ps
Port skew, func SS          9.6 ps              44.45 ps
Mean insertion, SS          333 ps              none
Die area                    43,861 um2          43,862 um2 (goal)
IR drop VDD, VSS            1.01%, 2.13%        3% (estimate)
Power, test=workload        82.8 mW             none
Column rate                 99.66%              99%
Cell area                   7,869 um2           none
Hold buffers                768                 about 1,000 (plan)
Global route overflow       0                   none
==========================  ==================  =====================

The project's own checks (``make check-own``) passed with the figures below.

==========================  ==================  =====================
Figure                      Value               Limit
==========================  ==================  =====================
Monitor arrival spread      2.24 ps             30 ps
Monitor pin drop, SS        0.32%               2% (estimate)
SLVT share                  6.36%               35%
Outline W/H, utilization    1.301, 53.8%        1.3, 53%
Scan chains                 16, longest 657     1,300, none unchained
Unknown control outputs     0 of 205 cycles     0
Strobe to port              4 edges, 5 with     5
                            a late first stage
==========================  ==================  =====================

4 Views
=======

``make views`` wrote the views from the signed-off database and the sign-off
extraction into ``build/cbs/handoff`` and read each back
(``views-check: PASS``). Lines of the read-back follow::

   provenance cbs_top.def: sha256 equals the sign-off input build/cbs/final/cbs_top.def
   provenance cbs_top.gds: sha256 equals the sign-off input build/cbs/final/cbs_top.gds
   sdc cbs_top_func.sdc: 964 lines, 428 port delays with a concrete value and a reference register, no source, no /opt/signoff
   sdc cbs_top_shift.sdc: 965 lines, 64 port delays with a concrete value and a reference register, no source, no /opt/signoff
   time func  ss setup:   23.96 ps, sign-off   23.96 ps, difference  +0.00 ps (limit 17.8)
   time func  ff hold :   11.01 ps, sign-off   11.02 ps, difference  -0.00 ps (limit 17.8)
   time shift ss setup:   71.44 ps, sign-off   71.44 ps, difference  +0.00 ps (limit 17.8)
   time shift ff hold :   11.01 ps, sign-off   11.02 ps, difference  -0.00 ps (limit 17.8)
   lef pins west  M4: 134
   lef pins east  M4: 66
   lef pins VDD: 27 rectangles on M9, 27 across the full height
   lef obstruction M7: 1 rectangles, 100.0% of the block
   lef obstruction M9: 0 rectangles, 0.0% of the block
   liberty cbs_top_ss: 254 ports, 98 Reg_Clk_to_Q, 132 hold, 1 period, 149 setup, 1 width
   liberty cbs_top_ff: 254 ports, 98 Reg_Clk_to_Q, 132 hold, 1 period, 149 setup, 1 width
   gds reference fakeram7_64x256: 8 placements with no layout, 8 in the netlist
   gds reference margin_monitor: 1 placements with no layout, 1 in the netlist

Every mode and corner timed from the views agreed with the sign-off within
0.01 ps. The views are the GDS, the LEF abstract, Liberty at SS, TT and FF,
the routed netlist, SPEF at SS, TT and FF, the SDC of ``func`` and ``shift``,
and the monitor's LEF, Liberty and Verilog model. They are described in
doc/integration.rst, Section 2.

5 Not run
=========

``make ci`` ran on another clean clone of the release commit, through
``.ci/run`` with an empty HOME, and passed (exit 0, about 7.5 minutes). The DRC deck ran on 92 of the die's 456 windows, as
sign-off samples it. The figures through the fake RAMs and the IR drop are
estimates (typical-only RAM views, assumed bump array). The second
placement of runs/r09_closure.rst was taken to the clock check only.
