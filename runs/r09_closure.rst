..
   ============================================================================
   r09_closure.rst : closing run, signed off with margin
   ============================================================================

==========================================
Run r09: closing run
==========================================

1 Run
=====

Run r08 fixed the two faults of run r07: every buffer at a port is marked
do-not-touch once the chains are re-stitched, and the chain trace also
passes CKINV cells. Its layout passed sign-off, but the port re-buffering
before the tree had put a BUFx3 on ``clk`` ahead of the tree's root, and its
global route ended with one track of overflow on M2 in the gcell at a bank's
corner beside a channel mouth. The clock port is now left out of the
re-buffering, and the mouths' soft blockages reach 3 um past the channels'
sides outside the bank rows. Run r08 was not kept.

Run r09 took the frozen netlist from the floorplan to GDS with the flow of
commit eb7513b, then ran ``make record`` (the whole sign-off with
``--record``, 11 minutes), ``make views``, ``make reports`` and ``make
check-own``.

2 Global route
==============

The global route ended with no overflow on any layer, before and after the
repairs at global route::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2      680550     109995   16.16%      0 / 0 / 0
   M4      728498     212712   29.20%      0 / 0 / 0
   M6      886844     247607   27.92%      0 / 0 / 0
   Total   5360317    1026883  19.16%      0 / 0 / 0

A trial of the same flow at a placement density of 0.55 (the second
placement of Section 4) ended its global route with one to two tracks of
overflow in the gcell at a bank's corner, where the routes leaving a channel
mouth turn along the row's edge. The mouths therefore hold little margin.

3 Hold buffers
==============

``make hold-classes`` counts the hold buffers of the final database by what
they feed. Run r04's count was taken on its final database in the same way.

=====================  ==========  ==========
Class                  Run r04     Run r09
=====================  ==========  ==========
Scan shift             2,789       264
RAM inputs             218         135
Ports                  0           0
Functional data        850         369
All                    3,857       768
=====================  ==========  ==========

The scan chains now hold 723 links between clock leaves, against 4,677
before the re-stitch, and the scan hold buffers sit on those links and on
the links next to the unit that each chain moves to its port. The RAM
clocks lead their drivers by 25 to 48 ps at SS and 14 to 31 ps at FF
(planned 40 ps at SS), and the RAM input buffers serve the drivers that the
mean hides, those clocked earliest. The functional buffers sit on short
paths between registers on leaves that the tree placed up to 32 ps apart
(clock skew of the sign-off, 31.6 ps).

4 Clock tree
============

The clock slew at TT is 47.6 ps (limit 60, aim 54), against 59.3 ps in run
r04. The port skew, the largest gap between a port register's clock and the
mean arrival, is listed below for two placements: run r09, and a trial of
the same flow at a placement density of 0.55 (``signoff run --only clocks``
on its final DEF). That trial still had the BUFx3 of run r08 at the clock
root, which delays every register alike.

==================  ==========  ==========  ==========  ==========
Placement           func SS     func TT     func FF     shift SS
==================  ==========  ==========  ==========  ==========
Run r09             9.6 ps      7.7 ps      7.1 ps      15.8 ps
Density 0.55        4.1 ps      4.1 ps      4.2 ps      12.4 ps
Limit               44.45 ps    44.45 ps    44.45 ps    250 ps
==================  ==========  ==========  ==========  ==========

The mean insertion delay is 333 ps at SS, 236 ps at TT and 181 ps at FF
(run r04: 353 ps at SS). ``make clock-levels`` follows the clock to the
register that the port budgets reference, which sits 361 ps from the port
at SS through six buffers: BUFx12f at the root, BUFx16f, BUFx16f, BUFx12f,
BUFx16f and a BUFx8 leaf. The buffers take 301 ps and the wires 60 ps
(17%) at SS, 20% at TT and 24% at FF. The builder bounds each level's slew
at 60 ps and its skew at 30 ps, and a register tree that spans the 239 x
184 um die needs these levels. No level was removed.

5 Worst paths
=============

The worst paths of the hand-off netlist, timed with the sign-off parasitics
(``make worst-paths``), are listed below, each with its class.

Setup, mode ``func`` at SS::

   =====  ==================  ============================================================  ============================================================
   Slack  Class               Start                                                         End
   =====  ==================  ============================================================  ============================================================
    24.0  lane                gen_lane[1].u_lane.u_column.s1_operand[39]$_DFF_P_/QN         gen_lane[1].u_lane.u_column.s2_upper[65]$_DFF_P_/D
    25.2  lane                gen_lane[1].u_lane.u_column.s1_operand[39]$_DFF_P_/QN         gen_lane[1].u_lane.u_column.s2_upper[66]$_DFF_P_/D
    25.6  scorer              u_scorer.u_core.normal[1]$_DFFE_PP_/QN                        u_scorer.u_core.u_reciprocal.remainder[15]$_DFFE_PP_/D
    25.9  scorer              u_scorer.u_core.normal[1]$_DFFE_PP_/QN                        u_scorer.u_core.u_reciprocal.remainder[17]$_DFFE_PP_/D
    28.3  lane                gen_lane[1].u_lane.u_column.s1_operand[39]$_DFF_P_/QN         gen_lane[1].u_lane.u_column.s2_upper[63]$_DFF_P_/D
    28.8  lane                gen_lane[1].u_lane.u_column.s1_operand[39]$_DFF_P_/QN         gen_lane[1].u_lane.u_column.s2_upper[64]$_DFF_P_/D
    31.9  scorer              u_scorer.u_core.u_log2.slope[3]$_DFF_P_/QN                    u_scorer.u_core.score[11]$_DFFE_PP_/D
    32.3  lane                gen_lane[2].u_lane.u_column.s1_operand[87]$_DFF_P_/QN         gen_lane[2].u_lane.u_column.s2_upper[135]$_DFF_P_/D
    32.4  lane                gen_lane[0].u_lane.u_column.s2_lower[57]$_DFF_P_/QN           gen_lane[0].u_lane.u_column.s3_rotated[50]$_DFF_P_/D
    33.6  scorer              u_scorer.u_core.normal[1]$_DFFE_PP_/QN                        u_scorer.u_core.u_reciprocal.remainder[14]$_DFFE_PP_/D
   =====  ==================  ============================================================  ============================================================

The ten are the lanes' column stage 1 to 2 (a 48-bit carry-save add and
its rotation, within one lane) and the scorer's reciprocal and log stages,
each a single-cycle datapath of the frozen RTL. Repair has sized them in
SLVT where it helped (6.36% of cells). A further step would be a placement
region that holds each lane's column stages together, since the flat
placement spreads lane 1's stage-1 registers over about 60 um.

Setup, mode ``shift`` at SS::

   =====  ==================  ============================================================  ============================================================
   Slack  Class               Start                                                         End
   =====  ==================  ============================================================  ============================================================
    72.1  monitor             u_margin_monitor/code[1]                                      u_monitor_if.gen_code_sync[1].u_sync.stage1_q$_DFF_P_/D
    72.8  monitor             u_margin_monitor/code[3]                                      u_monitor_if.gen_code_sync[3].u_sync.stage1_q$_DFF_P_/D
    73.3  monitor             u_margin_monitor/code[10]                                     u_monitor_if.gen_code_sync[10].u_sync.stage1_q$_DFF_P_/D
    73.4  monitor             u_margin_monitor/code[0]                                      u_monitor_if.gen_code_sync[0].u_sync.stage1_q$_DFF_P_/D
    73.6  monitor             u_margin_monitor/code[2]                                      u_monitor_if.gen_code_sync[2].u_sync.stage1_q$_DFF_P_/D
   =====  ==================  ============================================================  ============================================================

These are the monitor code bits to their first synchronizer stage, bounded
by ``set_max_delay`` in every mode; the shift clock itself leaves more than
4 ns.

Hold at FF, mode ``func``::

   =====  ==================  ============================================================  ============================================================
   Slack  Class               Start                                                         End
   =====  ==================  ============================================================  ============================================================
    11.0  scan                gen_lane[2].u_lane.u_matrix.gen_slot[0].gram_q[171]$_DFF_P_/  gen_lane[2].u_lane.u_matrix.gen_slot[1].gram_q[187]$_DFF_P_/
    11.1  scan                gen_lane[2].u_lane.u_matrix.gen_slot[0].scale_q[33]$_DFF_P_/  gen_lane[2].u_lane.u_matrix.gen_slot[1].scale_q[33]$_DFF_P_/
    11.3  scan                gen_lane[2].u_lane.u_matrix.gen_slot[0].gram_q[235]$_DFF_P_/  gen_lane[2].u_lane.u_matrix.gen_slot[1].gram_q[235]$_DFF_P_/
    11.5  scan                gen_lane[1].u_lane.u_column.s2_tag[7]$_DFF_P_/QN              gen_lane[1].u_lane.u_column.s3_tag[5]$_DFF_P_/SI
    11.6  scan                u_gram_store.read_data_q[68]$_DFF_P_/QN                       gen_lane[0].u_lane.u_matrix.gen_slot[0].gram_q[96]$_DFF_P_/S
    11.6  scan                u_report.u_output_skid.out_data_q[2]$_DFFE_PP_/QN             u_report.u_output_skid.out_data_q[46]$_DFFE_PP_/SI
    12.4  scan                u_gram_store.read_data_q[35]$_DFF_P_/QN                       gen_lane[0].u_lane.u_matrix.gen_slot[1].gram_q[17]$_DFF_P_/S
    12.5  scan                u_gram_store.read_data_q[193]$_DFF_P_/QN                      gen_lane[0].u_lane.u_matrix.gen_slot[0].gram_q[95]$_DFF_P_/S
    12.8  scan                u_gram_store.read_data_q[199]$_DFF_P_/QN                      gen_lane[0].u_lane.u_matrix.gen_slot[0].gram_q[197]$_DFF_P_/
    13.0  scan                u_scorer.u_core.score[2]$_DFFE_PP_/QN                         u_scorer.u_core.rotate_tag[9]$_DFF_P_/SI
   =====  ==================  ============================================================  ============================================================

Every one is a scan link between registers of different leaves, or between
the Gram read register and a lane's matrix register, held at the 10 ps margin
of the flow. The next step would be a finer leaf order within the arrival
step of the re-stitch (3 ps).

6 ECO stage
===========

The ECO stage ran on the routed database with the sign-off extraction of
that database and made no edit::

   ECO before: setup 21.5 ps, hold 11.0 ps, 0 slew and 0 capacitance violations
   ECO edits: 0 (every margin met)

Its figures use the flow's constraints, which time both modes in one
session, so setup reads lower than the sign-off's figure for mode ``func``.

7 Sign-off
==========

The whole run ended with::

   SIGNOFF PASS cbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are listed below against run r04.

==========================  ==================  ==================
Figure                      Run r09             Run r04
==========================  ==================  ==================
Setup slack, SS, func       +24.0 ps            +24.9 ps
Setup slack, SS, shift      +71.4 ps            +66.9 ps
Hold slack, FF              +11.0 ps            +8.9 ps
Clock slew, TT              47.6 ps             59.3 ps
Port skew, func SS          9.6 ps              27.1 ps
Clock skew                  31.6 ps             70.4 ps
Mean insertion, SS          333 ps              353 ps
Hold buffers                768                 3,857
Global route overflow       0                   6,359 tracks
IR drop VDD, VSS            1.01%, 2.13%        0.96%, 1.61%
Power, test=workload        82.8 mW             83.4 mW
Cell area                   7,869 um2           8,207 um2
Wire length                 587,780 um          599,866 um
==========================  ==================  ==================

The project's own checks (``make check-own``) gave the figures below.

==========================  ==================  =====================
Figure                      Value               Limit
==========================  ==================  =====================
Monitor arrival spread      2.24 ps             30 ps
Monitor pin drop, SS        0.32%               2%
SLVT share                  6.36%               35%
Outline W/H, utilization    1.301, 53.8%        1.3, 53%
Scan chains                 16, longest 657     1,300, none unchained
==========================  ==================  =====================

8 Not checked
=============

The figures through the fake RAMs rest on typical-only views and are
estimates, as is the IR drop, whose feed points assume a bump array. The
DRC deck ran on 92 of the die's 456 windows. The second placement was taken
to the clock check only, not through the whole sign-off.
