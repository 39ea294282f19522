..
   ============================================================================
   r11_cbs4_closure.rst : four-lane level from floorplan to sign-off
   ============================================================================

==============================================
Run r11: the four-lane level cbs4, signed off
==============================================

1 Run
=====

Run r11 took the ``cbs4`` netlist (52,553 cells, run r10) from the floorplan
to GDS with the flow of commit 461d29b, at eight threads, then ran ``make
LEVEL=cbs4 record-level``, ``views``, ``check-own``, ``reports``, ``picture``,
``gram-bus`` and ``usage-map``. The sign-off ended::

   PASS  slack        36 of 36 items passed, 189 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cbs4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier pass of the same layout, before the ECO stage read the modes'
own constraints, failed one item and is described in Section 6.

2 Floorplan and Gram read bus
=============================

The floorplan of specification Section 13.3 places lanes 2 and 3 east of
the bank rows' east end (x = 179 um). The layout check measures the M2/M4
window, the longest free span in y at every x east of the monitor, as at
least 60.4 um at x = 92.6 to 96.6 um, where the monitor's keep-out lies over
bank column 2. The three-lane block's narrowest window is 47.9 um, and
review D2's placement leaves 14.3 um, which the check's planted fault shows.

``make LEVEL=cbs4 gram-bus`` times the read register's 256-bit bus at
placement, with placement's wire estimates, at SS in mode ``func``. The
register lies west of the die's centre (median x = 87.5 um against 125.1
um). Every load group is reached through three repeaters at most:

===============  =====  ========  ========  ==========
Loads            Bits   Mean um   Max um    Slack ps
===============  =====  ========  ========  ==========
Lane 0, slot 0   265    20.5      45.3      +504.3
Lane 0, slot 1   263    21.3      44.7      +503.1
Lane 1, slots    256    47.7      74.3      +520.5
Lane 2, slots    256    76.6      122.2     +483.5
Lane 3, slots    256    88.8      158.6     +483.6
Scorer           256    82.3      133.9     +485.2
===============  =====  ========  ========  ==========

Lane 0's groups have more loads than bits, because 9 and 7 of its matrix
bits are fed from another bus bit than their own index: synthesis shares a
register between equal bits there. The bus is far from binding, so the
floorplan needs no fence for the read register.

3 Global route
==============

The first global route of ``cbs4`` ended with no overflow on any layer::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2      747660     115585   15.46%      0 / 0 / 0
   M4      809060     239068   29.55%      0 / 0 / 0
   M6      968170     262356   27.10%      0 / 0 / 0
   Total   5896030    1137863  19.30%      0 / 0 / 0

After the repairs at global route, the incremental route reported one gcell
edge at (75.8, 141.4) um, below bank 1, one track over its derated capacity
with physical tracks free (``1 gcell edges exceed the adjusted capacity by
1 tracks; all have free tracks``). No edge exceeded its physical tracks, and
detailed routing ended with no violation. An extra incremental session with
50 rounds, tried on a copy, left the edge as it was and was not kept.

A second placement at a placement density of 0.55 (build/cbs4_p2) also
ended its first global route with no overflow, and its incremental routes
after the repairs cleared every edge. The channel mouths are those of the
three-lane block, which had one to two tracks of overflow in the same trial.

The usage map (``runs/cbs4_global_route.png``, drawn by
``scripts/usage_map.py`` from the router's guides) shows each bin's track
usage against its raw tracks. Read over x = 140 to 200 um, every bin column
has a mean usage of 12 to 22% and no bin above 46%, so lanes 2 and 3 leave
the window between the middle band and the east column open. The busiest
bins (up to 75%) lie over banks 1, 2, 5 and 6, as in the three-lane map
(``runs/cbs_global_route.png``, up to 72%).

.. image:: cbs4_global_route.png
   :width: 600px
   :alt: cbs4 global route track usage

4 Clock tree and hold
=====================

The 16 RAM clock pins are held back from the tree and fed by two-buffer
branches from tree taps, and the chains are re-stitched by clock leaf after
the tree, as in run r09. The RAM clocks lead their drivers by 24.6 to 58.8
ps at SS and 5.9 to 33.2 ps at FF (bank 0 least). The tree has seven buffer
levels to the mean register (six at ``cbs``). Its figures are listed below.

============================  =================  ==============
Figure                        cbs4, run r11      cbs, run r09
============================  =================  ==============
Clock slew, TT                38.9 ps            47.6 ps
Port skew, func SS, TT, FF    11.8, 8.5, 6.7 ps  9.6, 7.7, 7.1 ps
Mean insertion, SS, TT, FF    352, 249, 190 ps   333, 236, 181 ps
Clock skew                    30.3 ps            31.6 ps
============================  =================  ==============

``make LEVEL=cbs4 hold-classes`` counts the hold buffers of the final
database by what they feed:

=====================  ==========  ==========
Class                  cbs4, r11   cbs, r09
=====================  ==========  ==========
Scan shift             298         264
RAM inputs             242         135
Ports                  0           0
Functional             503         369
All                    1,043       768
=====================  ==========  ==========

The scan and functional classes grow with the register count (12,497
against 10,507). The RAM class grows more, from 9.6 to 15.1 buffers a RAM,
because the fake RAMs want about 50 ps of hold at every corner and the
branches' lead at FF is smaller than at ``cbs``, down to 5.9 ps at bank 0.
A longer lead at FF is what would be tried next; the branch model of
``flow/cts_after.tcl`` aims at the SS lead alone.

5 Power and own checks
======================

The IR analysis feeds the M9 straps from the three-lane block's bump array
redrawn over the outline by the same rule (315 feed points). Static drop at
SS was 1.17% on VDD at lane 3's list and 2.20% on VSS at lane 1's list,
against 3%, on 96.1 mW for the workload. Both figures rest on the fake RAM
abstracts and are estimates. ``make LEVEL=cbs4 check-own`` passed:

==========================  ============================  ==============
Figure                      Result                        Limit
==========================  ============================  ==============
Monitor arrival spread      3.53 ps                       30 ps
Monitor pin drop, SS        0.476% (estimate)             2%
SLVT share                  4.71%                         35%
Outline and utilization     1.301, 53.3% at the           level outline,
                            floorplan, 54.3% placed       52.36-53.55%
Scan chains                 16, longest 782, all shift    1,300 each
Unknown control outputs     0 of 205 cycles               0
Strobe to port              4 edges, 5 with a late stage  5
==========================  ============================  ==============

The monitor's centre lies at (87.560, 115.240) um against the plan's
(87.545, 115.344), the nearest point on the M5 track and row grids.

6 ECO stage
===========

The first sign-off of this layout failed one item::

   FAIL  slack        35 of 36 items passed, 216 s
         fail output_setup/func/SS: -0.083727 ns (at least 0), u_cbs.u_gram_store.bank_addr_q[1][4]$_DFF_P_/QN to scan_out[1]

Chain 1 ends at a flip-flop in carrier 0's north channel, 73 um from its
port, through an SDFHx1, two INVx1 and a BUFx2 (527 ps against the 444 ps
bound of mode ``func``). The ECO stage had passed it, because it read the
flow's constraints, which merge the modes and bound the scan outputs more
loosely. The stage now repairs in each sign-off mode with that mode's
constraints and the sign-off extraction, extracting again after a session
that changed the block. Its first corrected run made no edit either, since
every cell was locked before the repair. With the lock moved to
legalization, the func session resized three cells::

   ECO func before: setup -83.6 ps, hold 10.3 ps, 0 slew and 0 capacitance violations
   ECO change: resized u_cbs.u_gram_store.bank_addr_q\[1\]\[4\]$_DFF_P_ from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
   ECO change: resized rebuffer7093 from INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL
   ECO change: resized rebuffer7094 from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L
   ECO func after: setup 6.3 ps, hold 10.3 ps, 0 slew and 0 capacitance violations
   ECO shift edits: 0 (every margin met)

The three-lane block goes through the same stage with no edit in either
mode (func setup 21.5 ps, shift 71.4 ps), and its final DEF stays byte for
byte that of release 1.0.

7 Worst paths
=============

``make LEVEL=cbs4 worst-paths`` gives the worst paths of the hand-off
netlist with the sign-off parasitics. The ten worst setup paths at SS in
``func`` are lane column stages 1 to 3 (17.9 to 27.0 ps, in all four lanes)
and the scorer's form rows (20.7 to 26.4 ps), single-cycle datapaths of the
frozen RTL, as in run r09. Repair has sized them in SLVT where it helped
(4.71% of cells). The next step would be run r09's: a placement region that
holds each lane's column stages together, since the flat placement spreads
them. The five
worst in ``shift`` are the monitor's bound paths into their first stages
(64.1 to 67.8 ps), limited by the 100 ps bound of the crossing. The ten
worst hold paths at FF are all scan links inside a lane, the report or the
SNR stage (10.3 to 13.1 ps), repaired to the flow's 10 ps margin; a
larger margin there costs buffers and nothing more. The port and RAM
classes are not among the ten.

Setup, mode ``func`` at SS::

   =====  ==================  ============================================================  ============================================================
   Slack  Class               Start                                                         End
   =====  ==================  ============================================================  ============================================================
    17.9  lane                u_cbs.gen_lane[2].u_lane.u_column.s2_upper[23]$_DFF_P_/QN     u_cbs.gen_lane[2].u_lane.u_column.s3_rotated[33]$_DFF_P_/D
    20.7  scorer              u_cbs.u_scorer.u_core.u_form.rotation[3][1][2]$_DFF_P_/QN     u_cbs.u_scorer.u_core.u_form.row_sum[3][11]$_DFF_P_/D
    23.1  scorer              u_cbs.u_scorer.u_core.u_form.rotation[0][1][1]$_DFF_P_/QN     u_cbs.u_scorer.u_core.u_form.row_sum[0][14]$_DFF_P_/D
    25.5  lane                u_cbs.gen_lane[1].u_lane.u_column.s1_operand[6]$_DFF_P_/QN    u_cbs.gen_lane[1].u_lane.u_column.s2_upper[19]$_DFF_P_/D
    25.5  lane                u_cbs.gen_lane[3].u_lane.u_column.s2_upper[51]$_DFF_P_/QN     u_cbs.gen_lane[3].u_lane.u_column.s3_rotated[50]$_DFF_P_/D
    25.5  scorer              u_cbs.u_scorer.u_core.u_form.rotation[0][1][1]$_DFF_P_/QN     u_cbs.u_scorer.u_core.u_form.row_sum[0][17]$_DFF_P_/D
    25.6  lane                u_cbs.gen_lane[0].u_lane.u_column.s2_upper[23]$_DFF_P_/QN     u_cbs.gen_lane[0].u_lane.u_column.s3_rotated[33]$_DFF_P_/D
    26.4  scorer              u_cbs.u_scorer.u_core.u_form.rotation[3][1][2]$_DFF_P_/QN     u_cbs.u_scorer.u_core.u_form.row_sum[3][16]$_DFF_P_/D
    26.7  lane                u_cbs.gen_lane[1].u_lane.u_column.s2_upper[71]$_DFF_P_/QN     u_cbs.gen_lane[1].u_lane.u_column.s3_rotated[67]$_DFF_P_/D
    27.0  lane                u_cbs.gen_lane[3].u_lane.u_column.s1_operand[88]$_DFF_P_/QN   u_cbs.gen_lane[3].u_lane.u_column.s2_upper[134]$_DFF_P_/D
   =====  ==================  ============================================================  ============================================================

Setup, mode ``shift`` at SS::

   =====  ==================  ============================================================  ============================================================
   Slack  Class               Start                                                         End
   =====  ==================  ============================================================  ============================================================
    64.1  monitor             u_cbs.u_margin_monitor/code[11]                               u_cbs.u_monitor_if.gen_code_sync[11].u_sync.stage1_q$_DFF_P_
    66.2  monitor             u_cbs.u_margin_monitor/code[2]                                u_cbs.u_monitor_if.gen_code_sync[2].u_sync.stage1_q$_DFF_P_/
    66.3  monitor             u_cbs.u_margin_monitor/code[3]                                u_cbs.u_monitor_if.gen_code_sync[3].u_sync.stage1_q$_DFF_P_/
    67.6  monitor             u_cbs.u_margin_monitor/code[1]                                u_cbs.u_monitor_if.gen_code_sync[1].u_sync.stage1_q$_DFF_P_/
    67.8  monitor             u_cbs.u_margin_monitor/code[0]                                u_cbs.u_monitor_if.gen_code_sync[0].u_sync.stage1_q$_DFF_P_/
   =====  ==================  ============================================================  ============================================================

Hold, mode ``func`` at FF::

   =====  ==================  ============================================================  ============================================================
   Slack  Class               Start                                                         End
   =====  ==================  ============================================================  ============================================================
    10.3  scan                u_cbs.gen_lane[3].u_lane.u_column.term_q[4]$_DFF_P_/QN        u_cbs.gen_lane[3].u_lane.u_column.term_q[11]$_DFF_P_/SI
    10.8  scan                u_cbs.gen_lane[1].u_lane.u_fetch.count[0]$_DFF_P_/QN          u_cbs.gen_lane[1].u_lane.u_fetch.count[2]$_DFF_P_/SI
    11.8  scan                u_cbs.gen_lane[1].u_lane.u_matrix.gen_slot[0].gram_q[64]$_DF  u_cbs.gen_lane[1].u_lane.u_matrix.gen_slot[0].gram_q[86]$_DF
    12.4  scan                u_cbs.gen_lane[2].u_lane.u_snr.s6_middle[0]$_DFF_P_/QN        u_cbs.gen_lane[2].u_lane.u_snr.s6_high[1]$_DFF_P_/SI
    12.5  scan                u_cbs.u_report.u_output_skid.out_data_q[50]$_DFFE_PP_/QN      u_cbs.u_report.u_output_skid.out_data_q[1]$_DFFE_PP_/SI
    12.6  scan                u_cbs.gen_lane[1].u_lane.u_snr.s6_middle[0]$_DFF_P_/QN        u_cbs.gen_lane[1].u_lane.u_snr.s6_high[3]$_DFF_P_/SI
    12.8  scan                u_cbs.u_report.u_output_skid.out_data_q[59]$_DFFE_PP_/QN      u_cbs.gen_lane[3].u_lane.u_rank.write_word[23]$_DFF_P_/SI
    13.1  scan                u_cbs.gen_lane[0].u_lane.u_log2.s9_base[6]$_DFF_P_/QN         u_cbs.gen_lane[0].u_lane.u_rank.own_bound[49]$_DFFE_PP_/SI
    13.1  scan                u_cbs.gen_lane[0].u_lane.u_log2.s9_step[2]$_DFF_P_/QN         u_cbs.gen_lane[0].u_lane.u_log2.s9_step[3]$_DFF_P_/SI
    13.1  scan                u_cbs.gen_lane[2].u_lane.u_rank.s11_tag[7]$_DFF_P_/QN         u_cbs.gen_lane[2].u_lane.u_log2.s9_tag[6]$_DFF_P_/SI
   =====  ==================  ============================================================  ============================================================

8 Views
=======

``make LEVEL=cbs4 views`` wrote the views from the signed-off database under
``cbs4_top`` names in build/cbs4/handoff, and read them back in fresh
sessions::

   outline cbs4_top: level 250.128 x 192.240 um, lef 250.128 x 192.240, def 250.128 x 192.240, gds 250.128 x 192.240
   views-check: PASS

The planted faults of ``views-faults`` (a truncated model, the flow's own
extraction, a sourced file in an SDC, a LEF with its sides swapped) were
each caught at both levels.

9 Not run or open
=================

* The RAM figures and the IR drop rest on typical-only fake RAM views and an
  assumed bump array, and are estimates.
* The DRC deck ran on the windows that sign-off samples, not on the whole
  die.
* Three mutants of the four-lane draw survive (1, 15 and 27, and 92 of the
  control draw), within the bars (27 of 30 and 19 of 20 caught). They are
  not proved equivalent: 1 changes only when ``in_ready`` takes a header
  after a dropped packet, 15 admits extra survivors to lane 0's list, 27
  inverts the strobe synchronizer's first stage, 92 writes a residual that
  a later pivot overwrites.
* The hold buffers of the RAM class were counted, not reduced (Section 4).
