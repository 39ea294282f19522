..
   ============================================================================
   r12_ram_lead.rst : cbs4 closing run with a longer RAM clock lead
   ============================================================================

===================================================
Run r12: cbs4 with a 55 ps RAM clock lead, closing
===================================================

1 Run
=====

Run r11 left 242 hold buffers on the RAM inputs of ``cbs4``, because the RAM
clock branches, built to lead their drivers by 40 ps at SS, led them by as
little as 5.9 ps at FF (runs/r11_cbs4_closure.rst, Section 4). Run r12 makes
the lead a value of the level setting (``CBS_RAM_LEAD`` in levels/), read by
the clock tree step, and raises it to 55 ps at ``cbs4``. ``cbs`` keeps
40 ps, so its layout stays that of release 1.0.

Run r12 took the same netlist and placement as run r11 from the clock tree
to GDS with the flow of commit 66d1626, at eight threads, ran ``make
LEVEL=cbs4 record-level``, and then rebuilt both levels from an empty build
folder with ``make LEVEL=cbs4 signoff-level`` and ``make LEVEL=cbs
signoff-level``. The rebuilt ``cbs4`` sign-off held the figures that the
first pass had recorded::

   PASS  slack        36 of 36 items passed, 292 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbs4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the same rebuild ``cbs`` gave its release figures again, its final DEF
and netlist byte for byte those of release 1.0 (sha256 c486873b… and
3c0166a0…)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 RAM clock lead
================

A longer lead moves the RAM clock earlier, which gives the RAM inputs more
hold and takes it from the paths out of the RAMs. Four leads were taken
through global route from the placement of run r11, and their hold buffers
counted there (``make LEVEL=cbs4 hold-classes``):

==========  ===========  ==========  ==========  ==========
Lead, SS    All          Scan shift  RAM inputs  Functional
==========  ===========  ==========  ==========  ==========
40 ps       1,043        298         242         503
55 ps       939          280         112         547
70 ps       942          n/a         n/a         n/a
85 ps       958          n/a         n/a         n/a
==========  ===========  ==========  ==========  ==========

Only the totals of the 70 and 85 ps trials were kept. At 55 ps the RAM class
fell by 130 buffers and the functional class, which holds the RAM output
paths, rose by 44. Beyond 55 ps the RAM output paths took more than the
inputs gave back. RAM input setup at SS had 135 ps to spare at 40 ps, so the
lead costs no setup. The tree step's branch model gives leads of 39.5 to
72.9 ps at SS for the 16 RAMs after its last round (build/cbs4/cts.log,
"RAM clock round 5"); the lead at FF was not measured on the final database
in this run.

3 Clock tree and hold
=====================

The tree is built as in run r11, with the chains re-stitched by clock leaf.
Its figures, from the sign-off run, are listed below.

============================  =================  =================
Figure                        cbs4, run r12      cbs4, run r11
============================  =================  =================
Clock slew, TT                38.8 ps            38.9 ps
Port skew, func SS, TT, FF    14.3, 9.7, 7.4 ps  11.8, 8.5, 6.7 ps
Mean insertion, SS, TT, FF    354, 249, 190 ps   352, 249, 190 ps
Clock skew                    33.3 ps            30.3 ps
============================  =================  =================

``make LEVEL=cbs4 hold-classes`` counts the hold buffers of the final
database by what they feed:

=====================  ==========  ==========  ==========
Class                  cbs4, r12   cbs4, r11   cbs, r09
=====================  ==========  ==========  ==========
Scan shift             280         298         264
RAM inputs             112         242         135
Ports                  0           0           0
Functional             547         503         369
All                    939         1,043       768
=====================  ==========  ==========  ==========

The RAM class is now 7.0 buffers a RAM, against 9.6 at ``cbs``. The scan
and functional classes follow the register count (12,497 against 10,507 at
``cbs``) and the flow's 10 ps hold margin. Every class is below the plan's
figure of about 1,000 for the whole block.

4 Power and own checks
======================

The IR analysis uses the bump array of run r11. Static drop at SS was
1.17% on VDD at lane 3's list and 2.20% on VSS at lane 1's list, against
3%, on 96.3 mW for the workload. Both rest on the fake RAM abstracts and are
estimates. ``make LEVEL=cbs4 check-own`` passed:

==========================  ============================  ==============
Figure                      Result                        Limit
==========================  ============================  ==============
Monitor arrival spread      4.24 ps                       30 ps
Monitor pin drop, SS        0.478% (estimate)             2%
SLVT share                  7.35%                         35%
Outline and utilization     1.301, 53.3% at the           level outline,
                            floorplan, 54.3% placed       52.36-53.55%
Scan chains                 16, longest 782, all shift    1,300 each
Unknown control outputs     0 of 205 cycles               0
Strobe to port              4 edges, 5 with a late stage  5
==========================  ============================  ==============

The SLVT share rose from 4.71% in run r11. The cells that changed flavour
were not traced to their paths.

5 ECO stage
===========

The stage read the sign-off extraction of the routed database in each mode
and resized two cells on a scan output path in mode ``func``::

   ECO func before: setup -22.1 ps, hold 10.5 ps, 0 slew and 0 capacitance violations
   ECO func edits: 2 cells added or resized
   ECO func after: setup 19.8 ps, hold 10.5 ps, 0 slew and 0 capacitance violations
   ECO shift before: setup 64.1 ps, hold 10.5 ps, 0 slew and 0 capacitance violations
   ECO shift edits: 0 (every margin met)

6 Worst paths
=============

``make LEVEL=cbs4 worst-paths`` gives the worst paths of the hand-off
netlist with the sign-off parasitics. In ``func`` at SS the worst is chain
11's scan output (33.7 ps), which mode ``func`` bounds by the port budget
although the chain shifts only in mode ``shift``; the stage above repairs
it to the budget and no further. Then come the lane column stages (40.9 to
45.3 ps), the ingress partial sums and the scorer's log stage, single-cycle
datapaths of the frozen RTL. A placement region for each lane's column
stages, as in run r09, is what would be tried next. The five worst in
``shift`` are the monitor's bound paths into their first stages (66.6 to
69.2 ps), limited by the 100 ps bound of the crossing. At FF nine of the ten
worst hold paths are scan links (10.5 to 13.3 ps), repaired to the flow's
10 ps margin, and one is a Gram bank's write enable (13.0 ps); a larger
margin would cost buffers and nothing more.

Setup, mode ``func`` at SS::

   =====  =======  ============================================================  ============================================================
   Slack  Class    Start                                                         End
   =====  =======  ============================================================  ============================================================
    33.7  scan     u_cbs.gen_lane[1].u_lane.u_column.term_scale[12]$_DFF_P_/QN   scan_out[11]
    40.9  lane     u_cbs.gen_lane[0].u_lane.u_column.s2_lower[56]$_DFF_P_/QN     u_cbs.gen_lane[0].u_lane.u_column.s3_rotated[50]$_DFF_P_/D
    41.2  ingress  u_cbs.u_ingress.job_snr_q[0]$_DFFE_PP_/QN                     u_cbs.u_ingress.partial_low_q[20]$_DFF_P_/D
    41.9  lane     u_cbs.gen_lane[2].u_lane.u_column.s2_upper[70]$_DFF_P_/QN     u_cbs.gen_lane[2].u_lane.u_column.s3_rotated[67]$_DFF_P_/D
    42.8  scorer   u_cbs.u_scorer.u_core.u_log2.position[3]$_DFF_P_/QN           u_cbs.u_scorer.u_core.score[7]$_DFFE_PP_/D
    43.2  lane     u_cbs.gen_lane[3].u_lane.u_column.s1_operand[69]$_DFF_P_/QN   u_cbs.gen_lane[3].u_lane.u_column.s2_upper[113]$_DFF_P_/D
    44.1  lane     u_cbs.gen_lane[0].u_lane.u_log2.s9_step[3]$_DFF_P_/QN         u_cbs.gen_lane[0].u_lane.u_log2.log_round[5]$_DFF_P_/D
    44.2  scorer   u_cbs.u_scorer.u_core.u_log2.slope[2]$_DFF_P_/QN              u_cbs.u_scorer.u_core.score[9]$_DFFE_PP_/D
    45.3  lane     u_cbs.gen_lane[3].u_lane.u_column.s1_operand[51]$_DFF_P_/QN   u_cbs.gen_lane[3].u_lane.u_column.s2_upper[90]$_DFF_P_/D
    45.6  ingress  u_cbs.u_ingress.job_snr_q[0]$_DFFE_PP_/QN                     u_cbs.u_ingress.partial_low_q[19]$_DFF_P_/D
   =====  =======  ============================================================  ============================================================

Setup, mode ``shift`` at SS::

   =====  =======  ============================================================  ============================================================
   Slack  Class    Start                                                         End
   =====  =======  ============================================================  ============================================================
    66.6  monitor  u_cbs.u_margin_monitor/code[1]                                u_cbs.u_monitor_if.gen_code_sync[1].u_sync.stage1_q$_DFF_P_/
    66.7  monitor  u_cbs.u_margin_monitor/code[2]                                u_cbs.u_monitor_if.gen_code_sync[2].u_sync.stage1_q$_DFF_P_/
    67.7  monitor  u_cbs.u_margin_monitor/code[10]                               u_cbs.u_monitor_if.gen_code_sync[10].u_sync.stage1_q$_DFF_P_
    68.0  monitor  u_cbs.u_margin_monitor/code[11]                               u_cbs.u_monitor_if.gen_code_sync[11].u_sync.stage1_q$_DFF_P_
    69.2  monitor  u_cbs.u_margin_monitor/code[0]                                u_cbs.u_monitor_if.gen_code_sync[0].u_sync.stage1_q$_DFF_P_/
   =====  =======  ============================================================  ============================================================

Hold, mode ``func`` at FF::

   =====  =========  ============================================================  ============================================================
   Slack  Class      Start                                                         End
   =====  =========  ============================================================  ============================================================
    10.5  scan       u_cbs.gen_lane[3].u_lane.u_column.term_q[4]$_DFF_P_/QN        u_cbs.gen_lane[3].u_lane.u_column.term_q[11]$_DFF_P_/SI
    12.4  scan       u_cbs.gen_lane[1].u_lane.u_snr.s6_middle[0]$_DFF_P_/QN        u_cbs.gen_lane[1].u_lane.u_snr.s6_high[3]$_DFF_P_/SI
    12.4  scan       u_cbs.u_report.u_output_skid.out_data_q[50]$_DFFE_PP_/QN      u_cbs.u_report.u_output_skid.out_data_q[1]$_DFFE_PP_/SI
    12.7  scan       u_cbs.gen_lane[0].u_lane.u_column.s2_upper[122]$_DFF_P_/QN    u_cbs.gen_lane[0].u_lane.u_column.s1_operand[87]$_DFF_P_/SI
    13.0  scan       u_cbs.gen_lane[3].u_lane.u_column.term_q[0]$_DFF_P_/QN        u_cbs.gen_lane[3].u_lane.u_column.term_q[9]$_DFF_P_/SI
    13.0  RAM input  u_cbs.u_gram_store.bank_we_q[5]$_DFF_P_/QN                    u_cbs.u_gram_store.gen_bank[5].u_bank.u_ram/we_in
    13.1  scan       u_cbs.gen_lane[0].u_lane.u_log2.s9_step[2]$_DFF_P_/QN         u_cbs.gen_lane[0].u_lane.u_log2.s9_step[3]$_DFF_P_/SI
    13.1  scan       u_cbs.gen_lane[2].u_lane.u_rank.s11_tag[7]$_DFF_P_/QN         u_cbs.gen_lane[2].u_lane.u_log2.s9_tag[6]$_DFF_P_/SI
    13.1  scan       u_cbs.gen_lane[2].u_lane.u_snr.s6_middle[0]$_DFF_P_/QN        u_cbs.gen_lane[2].u_lane.u_snr.s6_high[1]$_DFF_P_/SI
    13.3  scan       u_cbs.u_ingress.job_snr_q[1]$_DFFE_PP_/QN                     u_cbs.u_ingress.job_snr_q[0]$_DFFE_PP_/SI
   =====  =========  ============================================================  ============================================================

7 Views
=======

``make LEVEL=cbs4 views`` wrote the views from the signed-off database under
``cbs4_top`` names, one session for each corner's model, and read them back
in fresh sessions::

   outline cbs4_top: level 250.128 x 192.240 um, lef 250.128 x 192.240, def 250.128 x 192.240, gds 250.128 x 192.240
   views-check: PASS

8 Not run or open
=================

* The RAM figures and the IR drop rest on typical-only fake RAM views and an
  assumed bump array, and are estimates.
* The RAM clock lead at FF was not measured on the final database. The
  hold buffers of the RAM class show its effect.
* The 70 and 85 ps trials kept their totals only, not their classes.
* The DRC deck ran on the windows that sign-off samples (104 of 520), not
  on the whole die.
* The global route ends with one gcell edge a track over its derated
  capacity, with physical tracks free, as in run r11.
