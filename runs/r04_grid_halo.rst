..
   ============================================================================
   r04_grid_halo.rst : RAM grid halo inside the placement halo
   ============================================================================

==========================================
Run r04: RAM grid halo
==========================================

1 Run
=====

Run r03's sign-off failed ``drc`` on one V5.M5.EN.1 marker, a via on an M5
supply strap of 24 nm (Section 3 of its record). The grid builder had made
three such straps, at the first row beside a macro halo, because the RAM
grid's halo (2 um) equalled the placement halo and the core's M5 straps
stopped short of that row. A trial floorplan with the RAM grid's halo at
1 um had no such strap, and check_power_grid found both nets in one piece.
The RAM grid's halo is now 1 um. The same netlist (commit d60d46e, three
lanes) went again from the floorplan to GDS and through one whole sign-off
run (``--record``, 810 s to the end of drc).

The stage figures are listed below, read as in run r01.

================  ==========  ==========  =========  ====================================
Stage             WNS (ps)    TNS (ps)    Hold (ps)  Other
================  ==========  ==========  =========  ====================================
Placement         -10.1       -11.8       n/a        ideal clocks
Clock tree        +20.5       0           +10.0      1,949 hold buffers
Global route      +13.5       0           +10.6      1,908 more hold buffers
Detailed route    n/a         n/a         n/a        0 router violations
Final, extracted  +17.0       0           +8.9       flow's own extraction
Sign-off          +24.9       0           +8.9       drc fails on the pending row alone
================  ==========  ==========  =========  ====================================

2 Sign-off
==========

Every check passed except ``drc``, which failed only because
``signoff/pending`` still listed the marker of run r03::

   FAIL  drc   fail pending/rule/V5.M5.EN.1: nothing fails under the pending row
               cbs:drc:rule/V5.M5.EN.1: remove the row

The row was removed, and ``signoff run signoff/cbs.toml --only drc --out
build/signoff/drc`` then passed: no cell or wire of the database was missing
from the GDS, and no marker lay beyond a stock block's in the 92 of 456
windows that the deck ran. One more whole run on the same layout
(``signoff run signoff/cbs.toml --out build/signoff/cbs -j 8``, without
``--record``, so that the recorded figures were compared) ended with::

   SIGNOFF PASS cbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off figures are listed below.

==========================  ================  =====================
Figure                      Value             Limit
==========================  ================  =====================
Setup slack, SS (func)      +24.9 ps          0
Hold slack, FF              +8.9 ps           0
Setup slack, SS (shift)     +66.9 ps          0
Clock skew                  70.4 ps           none
Port skew                   34.7 ps           44.45 ps
Clock slew at typical       59.3 ps           60 ps
Mean clock latency, SS      353 ps            none
IR drop VDD / VSS           0.96% / 1.61%     3%
Power (estimate)            83.4 mW           none
Cell area                   8,207 um2         none
Placed cells                51,807            none
DRC markers beyond stock    0                 0
==========================  ================  =====================

The RAM clock pins came 27 to 86 ps (SS) and 9 to 45 ps (FF) ahead of the
registers that drive their inputs. SLVT made up 4.55% of the cells.

The project's own checks (``make check-spread check-ir check-slvt
check-outline check-scan``) gave the figures below. The strobe-to-port
latency and the four-state check come from run r03's ``make check-own``,
which simulates the RTL and the synthesized netlist, unchanged since.

==========================  ================  =====================
Figure                      Value             Limit
==========================  ================  =====================
Monitor arrival spread      3.21 ps           30 ps
Monitor pin drop, SS        0.40%             2%
SLVT share                  4.55%             35%
Outline W/H, utilization    1.301, 53.9%      1.3, 53%
Scan chains                 16, longest 657   1,300, none unchained
Strobe to port              4 edges           5
Unknown control outputs     0 cycles          0
==========================  ================  =====================

The monitor pin drop is from ``make check-ir``, which runs
``scripts/monitor_ir.py`` with ``--liberty views/margin_monitor_ss.lib`` and
so divides by the SS supply of 0.63 V. Run r03's 10.36% (Section 2 of its
record) was read before the check took the SS view.

3 Open
======

The clock slew at typical (59.3 ps) and the port skew (34.7 ps) have little
margin, and both moved between runs r03 and r04 with the placement. Hold
repair added 3,857 buffers against the 1,000 of the plan.

The scan check's failure on run r03 was a race of its zero-delay simulation,
not of the layout: flip-flops whose outputs reach a clock gate's enable were
evaluated with the clock logic, and the next flip-flop of the chain took their
new value. The check now gives every scan flip-flop a 5 ps clock-to-output
delay (commit 49852b6), and all 16 chains shift exactly their traced length
on the placed and the routed netlists.
