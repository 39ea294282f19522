..
   ============================================================================
   r13_trial_placement.rst : first placement of the 1.25 GHz grade
   ============================================================================

===============================================
Run r13: trial placement of cbs4_fast at 800 ps
===============================================

1 Run
=====

Run r13 took the grade ``cbs4_fast`` from synthesis through placement with
the flow of commit 9092607, at eight threads. Synthesis ran at 889 ps and
gave the netlist of ``cbs4`` apart from the top module's name::

   grade-netlist: build/cbs4_fast/synth/cbs4_fast_top.v equals build/cbs4/synth/cbs4_top.v apart from the top module's name

The floorplan rule gave the outline of ``cbs4`` from that netlist::

   Outline rule: W 250.128 um, H 192.240 um
   Outline cells 8909.3 um2, macros 16742.2 um2, utilization 53.3%

The placement is that of ``cbs4`` up to detailed placement, with the
grade's layout constraints: 800 ps, the half-cycle bounds at 400 ps and the
scan outputs timed against their 400 ps functional bound. The grade then
runs a setup repair with SLVT cells on placement parasitics and ideal clocks
(flow/place_repair.tcl), the first lever of the closure plan. The paths
before and after it were written by flow/path_dump.tcl and sorted into the
plan's classes by scripts/path_classes.py.

2 Before the repair
===================

The placement missed 800 ps by 134.7 ps, with a total of -24.0 ns::

   Placement repair before:
   worst slack max -134.7
   tns max -24008.8

The failing endpoints are listed below by class. The classes and their
order are those of the probe on the routed ``cbs4`` (specification,
Section 14.1), which found 530 failing endpoints and a worst of -48.1 ps on
extracted wires after the repairs of ``cbs4``. Here the cells are still as
synthesized, mostly RVT, so each class fails by more.

============================  =========  =========  ==================================================
Class                         Endpoints  Worst      Worst endpoint
============================  =========  =========  ==================================================
Report skid from rpt_ready    69         -81.5 ps   ``u_output_skid.skid_data_q[10]``
Ingress partial sums          7          -67.2 ps   ``u_ingress.partial_low_q[21]``
Lane column                   269        -78.7 ps   lane 1 ``u_column.s1_operand[101]``
Lane SNR                      74         -67.6 ps   lane 3 ``u_snr.s6_low[23]``
Lane log2                     11         -89.3 ps   lane 0 ``u_log2.log_round[5]``
Lane, other                   3          -134.7 ps  lane 3 ``u_issue.slot_valid[1]``
Scorer core                   394        -116.7 ps  ``u_core.u_form.row_sum[2][18]``
Scorer, other                 7          -38.8 ps   ``u_scorer.state[0]``
Sorter merge                  10         -13.3 ps   ``u_merge.best_key[101]``
Other                         1          -22.0 ps   ``u_ingress.rank3_scale_q[12]``
All                           845        -134.7 ps
============================  =========  =========  ==================================================

The port paths, each at its worst, were as below. Only ``rpt_ready``
failed. The scan outputs already met their 400 ps bound at placement.

==========================  =========  =====================================
Port                        Slack      Worst path
==========================  =========  =====================================
rpt_ready                   -81.5 ps   to ``u_output_skid.skid_data_q[54]``
in_valid                    +101.1 ps  to ``u_input_skid.out_valid_q``
in_first, in_last, in_data  +115.1 ps  to ``u_input_skid.out_data_q[128]``
rpt_valid, rpt_data         +64.0 ps   from ``u_output_skid.out_data_q[55]``
in_ready                    +124.2 ps  from ``u_reset_sync.stage2_q``
mon_data                    +60.5 ps   from ``u_monitor_if.sample_seq_q[0]``
rst_n                       +249.0 ps  to ``u_reset_sync.stage1_q``
scan_en, scan_in            +107.1 ps  to lane 2 ``u_column.term_q[15]/SE``
scan_out                    +101.3 ps  from lane 3 ``u_column.s2_upper[134]``
==========================  =========  =====================================

3 After the repair
==================

The repair took 26 seconds and closed every class::

   Placement repair after:
   worst slack max 13.6
   tns max 0.0
   Placement repair after: SLVT 5400 of 56612 cells (9.54%)

The port paths after it were +22.2 ps at ``rpt_ready``, +107.7 ps at
``in_valid``, +101.9 ps at the other ``in_*`` inputs, +52.7 ps at
``rpt_valid`` and ``rpt_data``, +126.5 ps at ``in_ready``, +119.1 ps at
``mon_data``, +215.5 ps at ``rst_n``, +55.4 ps at ``scan_in`` and
+121.1 ps at ``scan_out``. The SLVT share of 9.54% is about a quarter of the
35% cap.

4 Decision
==========

SLVT at placement closes the grade at placement with margin, so the
placement regions of the plan's second lever were not tried: they would move
the cells that the repair has just sized, and no class is left for them to
close. The third lever, the sizing of the ``rpt_ready`` and ``in_valid``
port buffers in the tree step, is kept, because the clock tree makes the
``rpt_ready`` share smaller by the capture registers' early arrival, and
repair may not touch those buffers. Run r14 takes this placement to
sign-off.

Not checked in this run: the layout picture at placement and the Gram read
bus report, which were not produced for the grade.
