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

3 Worst paths
=============

The worst paths below are those of the sign-off run's own timing reports,
which hold ten setup paths and five hold paths for each mode and corner.
``make worst-paths`` came with run r09.

Setup, mode ``func`` at SS::

   =====  ==================  ============================================================  ============================================================
   Slack  Class               Start                                                         End
   =====  ==================  ============================================================  ============================================================
    23.2  scorer              u_scorer.u_core.u_form.rotation[3][2][1]$_DFF_P_/QN           u_scorer.u_core.u_form.row_sum[3][15]$_DFF_P_/D
    25.9  scorer              u_scorer.u_core.u_form.rotation[3][2][1]$_DFF_P_/QN           u_scorer.u_core.u_form.row_sum[3][7]$_DFF_P_/D
    26.0  lane                gen_lane[1].u_lane.u_issue.col_cophase[0]$_DFF_P_/QN          gen_lane[1].u_lane.u_column.s1_operand[65]$_DFF_P_/D
    26.4  scorer              u_scorer.u_core.u_dot.wide_held$_DFF_P_/QN                    u_scorer.u_core.u_dot.product[34]$_DFF_P_/D
    26.9  scorer              u_scorer.u_core.u_form.rotation[3][2][1]$_DFF_P_/QN           u_scorer.u_core.u_form.row_sum[3][10]$_DFF_P_/D
    92.4  scan                scan_in[4]                                                    u_monitor_if.sample_seq_q[0]$_DFFE_PP_/SI
   137.6  scan                gen_lane[1].u_lane.u_column.s1_scale[11]$_DFF_P_/QN           scan_out[15]
   147.2  scan                gen_lane[0].u_lane.u_column.s2_upper[59]$_DFF_P_/QN           scan_out[5]
   169.0  scan                gen_lane[0].u_lane.u_matrix.gen_slot[0].gram_q[185]$_DFF_P_/  scan_out[6]
   173.4  scan                gen_lane[1].u_lane.u_column.s2_lower[114]$_DFF_P_/QN          scan_out[12]
   =====  ==================  ============================================================  ============================================================

Setup, mode ``shift`` at SS::

   =====  ==================  ============================================================  ============================================================
   Slack  Class               Start                                                         End
   =====  ==================  ============================================================  ============================================================
    67.3  monitor             u_margin_monitor/code[6]                                      u_monitor_if.gen_code_sync[6].u_sync.stage1_q$_DFF_P_/D
    68.6  monitor             u_margin_monitor/code[10]                                     u_monitor_if.gen_code_sync[10].u_sync.stage1_q$_DFF_P_/D
    70.8  monitor             u_margin_monitor/code[5]                                      u_monitor_if.gen_code_sync[5].u_sync.stage1_q$_DFF_P_/D
    70.9  monitor             u_margin_monitor/code[2]                                      u_monitor_if.gen_code_sync[2].u_sync.stage1_q$_DFF_P_/D
    71.1  monitor             u_margin_monitor/code[3]                                      u_monitor_if.gen_code_sync[3].u_sync.stage1_q$_DFF_P_/D
   =====  ==================  ============================================================  ============================================================

Hold at FF, mode ``func``::

   =====  ==================  ============================================================  ============================================================
   Slack  Class               Start                                                         End
   =====  ==================  ============================================================  ============================================================
    10.1  scan                u_scorer.u_core.operand_c[9]$_DFF_P_/QN                       u_scorer.u_core.first_im[0][17]$_DFFE_PP_/SI
    12.0  scan                gen_lane[1].u_lane.u_snr.s6_low[5]$_DFF_P_/QN                 gen_lane[1].u_lane.u_snr.s6_low[7]$_DFF_P_/SI
    13.2  scan                gen_lane[1].u_lane.u_snr.s6_middle[0]$_DFF_P_/QN              gen_lane[1].u_lane.u_snr.s6_low[6]$_DFF_P_/SI
    13.5  scan                u_scorer.u_core.u_form.product[11][0]$_DFF_P_/QN              u_scorer.u_core.u_form.product[11][14]$_DFF_P_/SI
    13.6  scan                u_scorer.u_core.u_dot.product[35]$_DFF_P_/QN                  u_scorer.u_core.u_dot.ab_low[4]$_DFF_P_/SI
   =====  ==================  ============================================================  ============================================================

Setup in mode ``func`` was bound by the lanes' column stage 1 to 2 and the
scorer, hold at FF by scan links between leaves, as in run r09, whose
record gives the next steps.
