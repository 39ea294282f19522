..
   ============================================================================
   r00_synthesis.rst : first synthesis, cell counts and the lane count
   ============================================================================

==============================================
Run r00: first synthesis and the lane count
==============================================

1 Runs
======

The block was synthesized flat at the slow corner (SS, 0.63 V, 100 C) with
RVT and LVT cells, registers kept by name, at 889 ps. The first synthesis
(commit fc2b9a5, four lanes) was counted flat and by unit. The scorer came out
at 14,548 cells against its planning estimate of 9,000, and the lanes' column
term missed the placed timing by 109 ps (run r01). Both units were then
reworked (commits ff10561 and e748a08): the lane's column term and SNR
multiply were split over more stages, and the scorer shares one multiplier
and uses more of its 80-cycle budget. The block was synthesized again at three
and at four lanes from the same RTL (commit e748a08, ``LANES`` changed in a
scratch copy of the top).

2 Counts
========

The flat counts are given below. They include the registers and the macro
instances (17 at four lanes, 15 at three).

================================  =======  =========  ============  ==========
Synthesis                         LANES    Cells      Registers     Area (um2)
================================  =======  =========  ============  ==========
First (commit fc2b9a5)            4        53,379     11,133        24,144.7
After rework (commit e748a08)     4        52,553     12,497        24,345.4
After rework (commit e748a08)     3        43,473     10,507        21,999.3
================================  =======  =========  ============  ==========

The areas include the macros. The cells by unit come from a hierarchical
synthesis of the same RTL (``make synth-units``). It keeps the unit
boundaries, so its total is higher than the flat count. The plan's estimates
are listed for comparison.

===================  ====================  ====================  ===========
Unit                 First, 4 lanes        e748a08, 3 lanes      Plan
===================  ====================  ====================  ===========
ingress              4,199                 3,936                 2,500
Gram store           3,159                 3,157                 3,500
lane (each)          6,694 to 6,813        7,495 to 7,564        7,000
sorter               2,472                 2,103                 2,000
scorer               14,548                12,435                9,000
report               1,483                 1,375                 800
monitor interface    155                   149                   300
top                  25                    26                    100
total                53,014                45,781                47,000
===================  ====================  ====================  ===========

3 Decision
==========

The sizing rule sets ``LANES``, within 3 to 5, to the value whose count is
nearest 47,000. At four lanes the reworked RTL gives 52,553 cells (5,553
over) and at three 43,473 (3,527 under), so ``LANES`` is 3 from commit
47dd0d4. The same rule gave three lanes at the first synthesis, where three
lanes came to about 46,000 cells by the unit counts. The block therefore holds
three screening lanes and 14 fake RAMs.

4 Not checked
=============

The unit counts are estimates of a hierarchical synthesis. No layout of the
reworked RTL had been made when the lane count was chosen.
