..
   ============================================================================
   r07_port_buffers.rst : scan tail fixed, port branch tried
   ============================================================================

==========================================
Run r07: scan tail, RAM clock model
==========================================

1 Changes
=========

The scan tail fix of run r06 went in, and the tree stage puts a buffer back
on any port that meets logic directly. The RAM clock branches price their
feed wire at 0.45 ps/um, the slope that the branches' measured delays
showed (95 ps at 10 um to 185 ps at 200 um). With 0.1 ps/um the rounds had
swung between taps and left the leads at 24 to 66 ps. Now they lay at 33 to
52 ps at SS and 15 to 29 ps at FF, against the planned 40 ps.

A branch of its own for the 411 port registers was tried in a trial layout.
It gave them 32 leaves fed like the RAM clocks, with leaf sizes chosen per
branch. The taps' arrivals come in steps, and the best of six rounds left a
group 16 to 17 ps from the mean at SS, while the tree builder alone had held
every port register within 9 ps. The sign-off read 19.1 ps of port skew on
the trial layout against 8.2 ps without the branch, so the branch was not
kept.

2 Result
========

The sign-off (``make signoff``, 9.8 minutes) passed every check but two::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rpt_ready
   FAIL  record       fail cell_area_um2: 7913.5, recorded as 8207.3 (within 164)
   SIGNOFF FAIL cbs: 27 passed; failed: electrical, record

Timing repair had removed the buffer that the tree stage had put back on
``rpt_ready``: it removed 517 buffers at the tree and 44 at global route.
Every buffer at a port is now marked do-not-touch once the chains are
re-stitched. The record check compares with run r04's recorded figures,
which this layout no longer has.

The figures are listed below.

==========================  ==================  ==================
Figure                      Run r07             Run r04
==========================  ==================  ==================
Setup slack, SS             +23.2 ps            +24.9 ps
Hold slack, FF              +10.1 ps            +8.9 ps
Clock slew, TT              40.6 ps             59.3 ps
Port skew, func SS          8.4 ps              27.1 ps
Port skew, shift SS         23.6 ps             34.7 ps
Clock skew                  36.9 ps             70.4 ps
Mean insertion, SS          328 ps              353 ps
IR drop VDD, VSS            1.00%, 2.13%        0.96%, 1.61%
Power, test=workload        82.8 mW             not measured
==========================  ==================  ==================

The VSS drop rose because the lane 0 and 1 lists now stand at the west
edge, 23 um from the nearest VSS feed column of the assumed bump array.
