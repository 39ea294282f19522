..
   ============================================================================
   r05_floorplan_hold.rst : overflow and hold fixed at their causes
   ============================================================================

=============================================
Run r05: lane memories, channels, scan order
=============================================

1 Cause
=======

Run r04 went to detailed routing from a global route with 6,377 tracks of
overflow on 4,414 gcell edges, 5,893 of them on M6. The congestion map
(``runs/r04_congestion.png``, drawn by ``scripts/congestion_map.py`` from
the global router's report) shows every overflowed edge in one column at x
= 60 to 72 um, over the whole height of the die.

.. image:: r04_congestion.png
   :width: 600px
   :alt: run r04 global route overflow

Yellow marks one track of overflow on a gcell, orange two to four, red five
or more. The nets on those edges were counted by the units at their pins
(2,399 nets). Nets of Gram bank pins and their read mux made up 58% of the
overflow (906 nets such as ``_010796_`` and 424 repair buffers' nets such as
``net1250``), nets of lane 0 and 1 logic and memories most of the rest
(``_005428_`` of lane 0's column stage, ``_010764_`` at lane 1's list). The
column is where the lane 0 and 1 survivor lists (x = 62.3 to 70.6 um, y = 47
to 137 um) stood in line with banks 1 and 5 (x = 48 to 81 um). Fake RAMs
block M1 to M4, so these macros closed M2 and M4 across the full height of
the die, and every horizontal wire between the west third and the rest had
to take M6, the one horizontal layer left. The 25% layer derating then left
M6 about 70% of its tracks.

Hold repair had added 3,857 buffers. ``make hold-classes`` (new,
``flow/hold_classes.tcl``) counts them by the endpoints they feed. On r04's
final database that gave scan shift 2,789, RAM inputs 218, ports 0 and
functional data 850. The chains were stitched by location before the clock
tree, and 4,756 of their 10,507 links joined flip-flops on different clock
leaves. A scan input needs 11 ps of hold and the 8 ps uncertainty, and
SDFHx1 gives about 30 ps from clock to QN at FF, so any link captured a few
picoseconds later than it launched needed a buffer at the 10 ps margin.

2 Fix
=====

Each fix was judged at global route, in runs of the flow up to
``5_1_grt.odb``. The overflow after each step is listed below.

=============================================================  ==================
Step                                                           Overflow (tracks)
=============================================================  ==================
r04 floorplan                                                  6,377
Lists 0 and 1 behind their tables at the west edge             415
M5 to M7 derating 10% from counted via landings                15
Lane 2's list behind its table at the east end                 4
Bank channels 15 to 20 um                                      1 to 2
Soft blockage at each channel mouth                            0 to 1
Bank channels 22 um                                            0
=============================================================  ==================

The derating of M5 to M7 is set in ``flow/grt_before.tcl``, with the count
that it rests on. The router already deducts the supply straps (9%, 16% and
17% of the tracks), and r04's detailed route had 69,214, 50,391 and 20,386
via landings on these layers, about 1% of each layer's track length. Two
trials were rejected: a read-gate fence in each channel (6 to 8 tracks, more
pin access in the mouth) and a region adjustment of 0 at the RAM pin edges
(the router only takes capacity away with it). Raising the congestion
iterations to 60 left the same two edges over.

The scan chains are now re-stitched after the tree (``flow/scan_restitch.tcl``).
Each chain keeps its flip-flops and takes them leaf by leaf in falling
clock arrival at FF, nearest first within 3 ps. Each RAM clock branch became
two buffers, a driver at a tap of the tree and a buffer at the pin, so that
a long wire no longer loads the tap. With the wire on the tap, the first
trial clocked every RAM 93 to 150 ps early, because the loaded tap delayed
the registers below it as well.

3 Result
========

At global route of this run the overflow was 0 and timing repair had added
928 hold buffers: scan shift 285, RAM inputs 183, ports 0, functional data
460. Cross-leaf scan links fell from 4,756 to 724. The RAM clocks led their
drivers by 24 to 66 ps at SS.

The whole sign-off run (``signoff run signoff/cbs.toml --out
build/signoff/r05``, 10.5 minutes) failed::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rpt_ready
   ERROR power        the workload test=workload fails on the final netlist
   FAIL  equiv        fail registers: 8 of 10507 registers' next states differ from the synthesised netlist:
                      gen_lane[1].u_lane.u_column.s4_carry[17], ... and 3 more
   SIGNOFF FAIL cbs: 22 passed; failed: gatesim, equiv, rtl, power, ir, electrical, record

The placed netlist was still proved equal to the RTL, so the fault lay in a
later stage. It was first put down to the cone rebuilding of timing repair,
which run r06 disproved (see runs/r06_eco_stage.rst). Setup at SS was +9.1 ps
on a scan output bound in mode func (+23.8 ps inside the block), hold at FF
+12.9 ps, clock slew at TT 42.9 ps, port skew 8.2 ps.

4 Worst paths
=============

The worst paths below are those of the sign-off run's own timing reports,
which hold ten setup paths and five hold paths for each mode and corner.
``make worst-paths`` came with run r09.

Setup, mode ``func`` at SS::

   =====  ==================  ============================================================  ============================================================
   Slack  Class               Start                                                         End
   =====  ==================  ============================================================  ============================================================
     9.1  scan                u_ingress.gram_low_q[43]$_DFF_P_/QN                           scan_out[0]
    23.8  lane                gen_lane[2].u_lane.u_column.s1_operand[52]$_DFF_P_/QN         gen_lane[2].u_lane.u_column.s2_upper[89]$_DFF_P_/D
    27.1  lane                gen_lane[2].u_lane.u_column.s1_operand[19]$_DFF_P_/QN         gen_lane[2].u_lane.u_column.s2_upper[44]$_DFF_P_/D
    28.7  scorer              u_scorer.u_core.u_dot.wide_held$_DFF_P_/QN                    u_scorer.u_core.u_dot.product[35]$_DFF_P_/D
    28.8  scorer              u_scorer.u_core.normal[10]$_DFFE_PP_/QN                       u_scorer.u_core.u_reciprocal.remainder[17]$_DFFE_PP_/D
    29.2  lane                gen_lane[1].u_lane.u_issue.col_slot$_DFF_P_/QN                gen_lane[1].u_lane.u_column.s1_operand[13]$_DFF_P_/D
    41.0  scan                u_scorer.set_bound[0][13]$_DFFE_PP_/QN                        scan_out[3]
    52.2  scan                gen_lane[0].u_lane.u_rank.s11_tag[10]$_DFF_P_/QN              scan_out[1]
    55.2  scan                u_sorter.u_order.sorted_key[104]$_DFF_P_/QN                   scan_out[2]
    58.3  scan                gen_lane[2].u_lane.u_matrix.gen_slot[0].scale_q[44]$_DFF_P_/  scan_out[14]
   =====  ==================  ============================================================  ============================================================

Setup, mode ``shift`` at SS::

   =====  ==================  ============================================================  ============================================================
   Slack  Class               Start                                                         End
   =====  ==================  ============================================================  ============================================================
    53.2  monitor             u_margin_monitor/code[6]                                      u_monitor_if.gen_code_sync[6].u_sync.stage1_q$_DFF_P_/D
    68.2  monitor             u_margin_monitor/code[5]                                      u_monitor_if.gen_code_sync[5].u_sync.stage1_q$_DFF_P_/D
    69.0  monitor             u_margin_monitor/code[3]                                      u_monitor_if.gen_code_sync[3].u_sync.stage1_q$_DFF_P_/D
    69.0  monitor             u_margin_monitor/code[4]                                      u_monitor_if.gen_code_sync[4].u_sync.stage1_q$_DFF_P_/D
    69.6  monitor             u_margin_monitor/code[2]                                      u_monitor_if.gen_code_sync[2].u_sync.stage1_q$_DFF_P_/D
   =====  ==================  ============================================================  ============================================================

Hold at FF, mode ``func``::

   =====  ==================  ============================================================  ============================================================
   Slack  Class               Start                                                         End
   =====  ==================  ============================================================  ============================================================
    12.9  scan                gen_lane[2].u_lane.u_issue.col_cophase[0]$_DFF_P_/QN          gen_lane[2].u_lane.u_column.s1_diag[2]$_DFF_P_/SI
    13.0  scan                u_report.u_output_skid.out_data_q[22]$_DFFE_PP_/QN            gen_lane[0].u_lane.u_column.s2_diag[0]$_DFF_P_/SI
    13.4  scan                u_report.u_output_skid.out_data_q[25]$_DFFE_PP_/QN            u_sorter.cand_subband[4]$_DFFE_PP_/SI
    13.4  scan                u_report.u_output_skid.out_data_q[7]$_DFFE_PP_/QN             u_scorer.u_core.log_valid$_DFF_P_/SI
    13.5  scan                gen_lane[1].u_lane.u_snr.s6_low[5]$_DFF_P_/QN                 gen_lane[1].u_lane.u_snr.s6_low[7]$_DFF_P_/SI
   =====  ==================  ============================================================  ============================================================

The worst setup path in mode ``func`` was a scan output, which the chains
then ended wherever the last leaf stood; run r06 moved each chain's end to
the flip-flop nearest its port. Inside the block the lanes' column stage 1
to 2 and the scorer's product and reciprocal stages bound setup. The hold
paths at FF were scan links and short paths between the report's output
skid and its neighbours, all near the flow's 10 ps margin.
