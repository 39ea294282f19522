..
   ============================================================================
   r03_three_lanes.rst : three-lane block to GDS and full sign-off
   ============================================================================

==========================================
Run r03: three lanes, full sign-off
==========================================

1 Run
=====

The re-pipelined RTL with three lanes (commit d60d46e, 43,473 synthesized
cells, 14 fake RAMs) was taken from synthesis to GDS with ``make final`` and
the fixes of run r02, and went through one whole sign-off run
(``signoff run signoff/cbs.toml --out build/signoff/cbs -j 8 --record``,
868 s). The outline came out at 238.896 x 183.600 um. The flow took about
three minutes from synthesis to GDS on 8 threads.

The stage figures are listed below, read as in run r01.

================  ==========  ==========  =========  ====================================
Stage             WNS (ps)    TNS (ps)    Hold (ps)  Other
================  ==========  ==========  =========  ====================================
Placement         -10.1       -11.8       n/a        ideal clocks
Clock tree        +15.6       0           +10.0      2,001 hold buffers
Global route      +9.7        0           +11.0      1,876 more hold buffers
Detailed route    n/a         n/a         n/a        0 router violations
Final, extracted  +13.9       0           +10.2      flow's own extraction
Sign-off          +17.6       0           +9.9       27 checks pass, drc fails
================  ==========  ==========  =========  ====================================

The RAM clock pins came 36 to 64 ps (SS) and 16 to 34 ps (FF) ahead of the
registers that drive their inputs. The sign-off figures of the clock tree
were 39.2 ps of skew, 27.3 ps of port skew against 44.45 ps, 342 ps of mean
latency at SS and 38.4 ps of slew at the clock pins at typical. Shift mode
had 67.6 ps of setup slack at SS. SLVT made up 4.10% of the cells.

2 IR drop
=========

Static drop at SS, with the feed points of Section 3 of the run table, is
listed below. Power was 83.2 mW, of which 65.8 mW is the fake RAMs' and the
monitor's (their Liberty power and the powers that the limits add), so the
figures are estimates.

=================  ========  ========  ================================================
Rail               Drop      Limit     Worst place
=================  ========  ========  ================================================
VDD                0.97%     3%        6.08 mV at lane 2's survivor list
VSS                1.62%     3%        10.2 mV at Gram bank 4
Monitor pins       0.40%     2%        2.54 mV VDD, 1.10 mV VSS
=================  ========  ========  ================================================

Run r02 read 6.30% (VDD) and 6.69% (VSS) at Gram bank 4 before the grid
was changed. The monitor figure is from ``scripts/monitor_ir.py`` with
``--liberty views/margin_monitor_ss.lib``. At this run ``make check-own``
still called it with the typical view's 0.7 V, against node voltages of the
SS analysis, and reported 10.36%. It has taken the SS view since run r04.

3 Failures
==========

Sign-off failed ``drc`` on one rule::

   fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm'
        at (83.58, 49.50) in cbs_top; stock blocks have none
   note: the deck ran on 92 of the die's 456 windows

The marker lies on an M5 supply strap of 24 nm, the least width, with a
via to M6 on it. The grid builder leaves three such straps on VDD, at
(83.58, 48.85), (6.06, 48.85) and (6.06, 130.35), where row pieces beside the
macro halos reach the grid through them alone. Removing the three straps and
their vias was tried on the floorplan database: check_power_grid then found
six pieces of VDD cut off, with ten end-cap and tap cells. The two other
straps lie in windows that the deck did not run, so they may break the same
rule.

The project's scan check (``make check-own``) failed on the routed
netlist::

   FAIL chain 0 shifts as 656 cycles inverted, traced 657 flops inverted; chain 1 shifts
        as 654 cycles inverted, traced 657 flops inverted; chain 10 shifts as 647 cycles ...

It traced 16 chains of at most 657 flip-flops, with none left out. Sign-off
found hold met in shift mode at FF (+9.9 ps). The cause, found after this
run, was a race of the check's zero-delay simulation (run r04, Section 3).

4 Open
======

The three thin supply straps were removed in run r04 by a smaller halo of
the RAM grid. The global route exceeded the derated capacity of 5,260 gcell
edges by 6,484 tracks, 6,040 of them on M6; every such edge had free tracks
and the detailed router finished with no violation. Hold repair added 3,877
buffers in all, against the 1,000 of the plan. In run r01, 1,800 of 4,584
hold buffers drove a scan input, 227 a RAM input and 245 a data input; the
split was not counted again.
