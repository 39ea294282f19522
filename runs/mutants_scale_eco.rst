..
   ============================================================================
   mutants_scale_eco.rst : mutants drawn in the zero-scale check patch
   ============================================================================

=================================================
Mutants in the patched logic of cbs4_scale_eco
=================================================

1 Draws
=======

The revision ``cbs4_scale_eco`` is the four-lane RTL with
``eco/rank_restriction/rtl.patch`` and then ``eco/scale_check/rtl.patch``
applied to a copy in ``build/cbs4_scale_eco/src``. The scale patch is small
(a zero flag over ``snr[15:2]`` of the queue's carrier select, the refused
commit in the DECODE state and the code ERR_SCALE), so the whole-block draw
of the sign-off command seldom lands in it. The mutants check was therefore
run on its own, outside CI, with the default draw and then with seeds 1 to
40, one run at a time at four threads on four cores::

   signoff run signoff/cbs4_scale_eco.toml --only mutants -j 4 --out build/f3s/seed_default
   signoff run signoff/cbs4_scale_eco.toml --only mutants -j 4 --seed N --out build/f3s/seed_N

The sources were those of commit 9e396e1, whose RTL, bench, model and
patches the later commits up to eb47a3c leave unchanged. The patched copy
was checked to be exactly the committed RTL, bench and model with the two
rank patches and the two scale patches applied. The copy was written again
by make as ``seed_26`` started. It was checked again after the last run and
is unchanged, and every run's report holds the same hashes of its sources.
One run took 3.1 to 7.3 minutes on a loaded machine and at most 2.4 GB over
its whole process tree (seeds 1 to 40, as the default run's memory was not
measured).

The draws and their results are listed below. Each draw holds 30 mutants
over all modules (26 must be caught) and 20 in control logic (14 must be
caught). The last two columns give the mutants that the mapping of
Section 2 places in each patch's logic.

============  ========  ========  ======  ======  ==========  ===========
Run           All       Control   Result  Time    Rank patch  Scale patch
============  ========  ========  ======  ======  ==========  ===========
seed_default  28 of 30  19 of 20  pass    3:52    0           0
seed_1        26 of 30  20 of 20  pass    5:26    2           0
seed_2        28 of 30  19 of 20  pass    6:51    2           0
seed_3        28 of 30  19 of 20  pass    5:36    2           0
seed_4        29 of 30  19 of 20  pass    5:06    2           0
seed_5        26 of 30  20 of 20  pass    4:39    0           0
seed_6        28 of 30  19 of 20  pass    4:33    2           2
seed_7        28 of 30  18 of 20  pass    4:48    0           0
seed_8        28 of 30  19 of 20  pass    4:22    1           0
seed_9        28 of 30  20 of 20  pass    3:57    1           1
seed_10       25 of 30  18 of 20  fail    6:18    0           0
seed_11       29 of 30  18 of 20  pass    4:12    1           0
seed_12       27 of 30  17 of 20  pass    6:08    3           0
seed_13       29 of 30  19 of 20  pass    5:08    1           0
seed_14       26 of 30  18 of 20  pass    5:44    2           0
seed_15       26 of 30  15 of 20  pass    5:29    0           0
seed_16       29 of 30  18 of 20  pass    4:28    1           0
seed_17       30 of 30  19 of 20  pass    3:07    2           0
seed_18       30 of 30  17 of 20  pass    3:56    1           0
seed_19       27 of 30  18 of 20  pass    4:37    0           0
seed_20       26 of 30  17 of 20  pass    5:02    0           0
seed_21       28 of 30  19 of 20  pass    4:33    1           0
seed_22       30 of 30  16 of 20  pass    5:01    0           0
seed_23       28 of 30  17 of 20  pass    6:33    1           0
seed_24       28 of 30  20 of 20  pass    4:56    0           0
seed_25       25 of 30  18 of 20  fail    7:18    0           0
seed_26       28 of 30  20 of 20  pass    5:22    0           0
seed_27       27 of 30  20 of 20  pass    4:30    0           0
seed_28       29 of 30  17 of 20  pass    4:50    1           0
seed_29       29 of 30  18 of 20  pass    4:54    0           0
seed_30       29 of 30  17 of 20  pass    5:13    1           0
seed_31       29 of 30  18 of 20  pass    4:47    1           0
seed_32       28 of 30  20 of 20  pass    3:42    2           0
seed_33       26 of 30  20 of 20  pass    3:57    0           0
seed_34       29 of 30  19 of 20  pass    4:27    0           0
seed_35       29 of 30  20 of 20  pass    3:44    1           0
seed_36       28 of 30  19 of 20  pass    5:20    1           0
seed_37       26 of 30  19 of 20  pass    4:45    1           0
seed_38       28 of 30  20 of 20  pass    3:49    2           1
seed_39       26 of 30  18 of 20  pass    5:14    0           0
seed_40       28 of 30  19 of 20  pass    4:19    0           0
============  ========  ========  ======  ======  ==========  ===========

The draw of a seed depends on each expression's own text, so seeds 1 to 14
draw the same mutants in the rank patch as they did on ``cbs4_rank_eco``,
and their counts of caught mutants are equal but for the control draw of
``seed_6``. The control draws of ``seed_6`` and ``seed_9`` now take mutants
of the scale check.

2 Mapping
=========

``scripts/mutant_patch_map.py`` takes the two RTL patches in the order that
make applies them and carries the rank patch's lines through the scale
patch. It needed no change for this revision. A line that both patches
changed is counted for the later one, which is the queue's input word
(``cbs_ingress.sv:636``). The patched lines and new signals of the copy
are::

   rtl/cbs_ingress.sv    scale_check   172, 273-278, 621-626, 636
                                       queue_snr scale_zero
   rtl/cbs_pkg.sv        scale_check   49
   rtl/cbs_ingress.sv    scale_check   lines removed before 272, not counted

The mapping of all 41 draws is::

   python3 scripts/mutant_patch_map.py $(ls -v build/f3s/seed_*/mutants/mutants.csv) \
     --patch eco/rank_restriction/rtl.patch --patch eco/scale_check/rtl.patch \
     --copy build/cbs4_scale_eco/src \
     --place seed_12:32=build/cbs4_scale_eco/src/rtl/cbs_ingress.sv:429 \
     --place seed_35:32=build/cbs4_scale_eco/src/rtl/cbs_ingress.sv:436 --ranges

   mutants 2134
     on patched lines             21, distinct  19  (caught 21)
     on new signals elsewhere     18, distinct  17  (caught 18)
     in patched logic             39, distinct  36  (caught 39)
     in rank_restriction          35, distinct  32  (caught 35)
     in scale_check                4, distinct   4  (caught 4)

Two changes of ``$memwr_v2`` cells of ``snr_q`` name no place and were
given with ``--place``. Mutant 32 of ``seed_12`` inverts a bit of a
constant address, so it is the reset loop's write at line 429. Mutant 32 of
``seed_35`` inverts bit 3 of the write data (``header_q[19]``), so it is the
SNR packet's write at line 436. Neither line is patched.

The script was seen to fail on bad inputs with both patches given. The
planted stale mutant of ``tests/cases/mutant_map/planted_past_end.csv``
still fails it::

   mutant_patch_map: tests/cases/mutant_map/planted_past_end.csv: mutant 1: line 1127 lies outside build/cbs4_rank_eco/src/rtl/cbs_lane_issue.sv (131 lines)
   mutant_patch_map: FAIL, 1 error(s)

Both patches against the rank revision's copy, and the two patches in the
wrong order against this copy, fail the check of the copy::

   mutant_patch_map: rtl/cbs_ingress.sv:172: the copy differs from the line that scale_check added, so the copy is not the patched one
   mutant_patch_map: rtl/cbs_ingress.sv:177: the copy differs from the line that scale_check added, so the copy is not the patched one

3 Mutants in the patched logic
==============================

The four mutants that the mapping places in the scale patch are listed
below, with the bench run that caught each. Every one was caught, so no
survivor needs a new test and ``eco/scale_check/test.patch`` is unchanged.

=======  ======  =======  ======================  ==============================================  =============
Run      Mutant  Draw     Place                   Change                                          Caught by
=======  ======  =======  ======================  ==============================================  =============
seed_6   92      control  ``cbs_ingress.sv:273``  value after ``if (scale_zero)`` stuck at 1, in  random seed 1
                                                  the logic of the queue's ``in_valid``
seed_6   103     control  ``cbs_ingress.sv:626``  ``scale_zero`` stuck at 0                       random seed 1
seed_9   103     control  ``cbs_ingress.sv:626``  ``scale_zero`` inverted                         commits
seed_38  0       all      ``cbs_ingress.sv:636``  queue entry bit 31 inverted at the              commits
                                                  ``exclusion_q[carrier]`` read
=======  ======  =======  ======================  ==============================================  =============

The mutant of ``seed_38`` counts only by its line. It mutates the rank
patch's exclusion field on the line that the scale patch rewrote, so three
of the four lie in the scale check's own logic. The run named is the one
that the sign-off command reports, the first to fail of those that ran.

The rank patch's logic took 35 mutants (32 distinct), all caught. They are
the 19 of the rank revision's record for seeds 1 to 14, with the line
numbers of ``cbs_ingress.sv`` moved by the scale patch, and 16 more from
seeds 15 to 40, among them the first on the type-6 decode
(``cbs_ingress.sv:283``).

4 Not covered
=============

* Fewer than ten mutants were drawn in the scale patch. The 41 draws gave
  four by the mapping and three in the check's own logic, about one in ten
  draws, so ten would take about 100 draws in all. The runs were stopped
  after seed 40.
* No draw placed a mutant on the ERR_SCALE code (``cbs_pkg.sv:49``), the
  error valid and code of the refused commit (``cbs_ingress.sv:274-275``),
  the ``commit_good`` arm (277) or a bit of ``queue_snr`` in the zero flag
  (625-626). No mutant evidence covers them, and Section 5 plants faults
  in that logic by hand instead.
* The white-box case ``scale_stall`` runs from make and not in the
  sign-off bench, so it caught none of these mutants.
* The mapping is by line and by new signal. Released logic whose effect the
  patch changes, such as the ``snr_q`` write at line 436, counts as outside
  the patch.
* Draws ``seed_10`` and ``seed_25`` fail the bar of the whole-block draw
  with 25 of 30 caught. Their survivors are outside the patched logic
  (``seed_10``: ``cbs_sorter.sv:165``, ``cbs_scorer_core.sv:421``,
  ``cbs_sorter_merge.sv:31``, ``cbs_ingress.sv:554``, ``cbs_lane.sv:52``;
  ``seed_25``: ``cbs_lane_rank.sv:71``, ``cbs_lane_snr.sv:50``,
  ``cbs_sorter_merge.sv:61``, ``cbs_surv_list.sv:15``,
  ``cbs_scorer_dot.sv:47``).
* The 41 draws leave 151 survivors (146 distinct), none in the patched
  logic. Most are in the released lane, sorter and scorer control (32 in
  ``cbs_lane_rank.sv``, 15 in ``cbs_sorter.sv``, 10 in
  ``cbs_lane_fetch.sv``, 9 in ``cbs_scorer_core.sv``). Five are in
  ``cbs_ingress.sv``, at lines 431, 520, 554, 570 and 703, none of them
  patched. They are listed in each run's ``mutants/mutants.csv`` and are
  not answered here.

5 Planted faults in the scale check
===================================

Because the draws left the check's code, priority and error registers
untouched, six faults were planted in that logic and added to
``signoff/cbs4_scale_eco.toml`` as ``[[fault]]`` entries, each of which must
fail the bench. Each is a patch in ``tests/cases/scale_faults/`` that edits
the patched copy under ``build/cbs4_scale_eco/src/rtl``, which is the RTL
that the sign-off bench simulates. The faults check copies the project and
its build folder, so the patch lands in that copy and no build command is
needed. A fault in ``eco/scale_check/rtl.patch`` would instead need
``make LEVEL=cbs4_scale_eco eco-source`` in the copy, which copies and
patches the sources again and runs the case generator, for the same RTL.
The patches hold context lines of the copy, so a later change of
``cbs_ingress.sv`` moves their hunks (``patch`` applies them at an offset).
A hunk whose context changes no longer applies, and that fault fails.

The faults check was run alone, with the sources of commit 5b76829 and the
copy checked to be exactly those sources with the four patches applied::

   signoff run signoff/cbs4_scale_eco.toml --only faults -j 4 --out build/signoff/cbs4_scale_eco_faults

   PASS  faults       6 of 6 items passed, 244 s
   SIGNOFF PARTIAL cbs4_scale_eco (not signed off): 1 passed; ...

The faults and their results are listed below. The run named in the fifth
column is the one that the report names, and the last column gives every
run of the twelve that failed, from each fault's bench logs. The clean copy
passed all 12 runs (15 of 15 bench items, 69 s).

========================  ================================  ==============================  ======  ==========================  ===========================
Fault                     Patch                             Change in the copy              Result  Caught by                   Runs failed
========================  ================================  ==============================  ======  ==========================  ===========================
scale_threshold_three     ``threshold_three.patch``         ``scale_zero`` is               caught  scale run                   scale run
                                                            ``queue_snr < 3``
scale_threshold_five      ``threshold_five.patch``          ``scale_zero`` is               caught  scale run                   scale run
                                                            ``queue_snr < 5``
scale_code_ten            ``code_ten.patch``                ERR_SCALE = 10 in               caught  ``reset``                   ``random`` seeds 1 and 2,
                                                            ``cbs_pkg.sv``                                                      ``rank_*``, ``reset``,
                                                                                                                                scale run
scale_before_empty        ``scale_before_empty.patch``      ERR_SCALE decided before        caught  ``framing``                 ``framing``, ``reset``,
                                                            ERR_EMPTY                                                           ``tables``, scale run
scale_carrier2_flag_low   ``carrier2_flag_low.patch``       ``scale_zero`` held at 0 for    caught  ``random`` seed 2           ``random`` seed 2, scale run
                                                            carrier 2
scale_refused_queued      ``refused_commit_queued.patch``   ``commit_good`` also set with   caught  ``random`` seed 1           ``random`` seeds 1 and 2,
                                                            ERR_SCALE                                                           ``rank_*``, scale run
========================  ================================  ==============================  ======  ==========================  ===========================

The scale run is ``test=scale_commits,scale_reset,scale_carriers,scale_sustained``
and ``rank_*`` the run of the five rank cases. The items of
``build/signoff/cbs4_scale_eco_faults/report.json`` read as follows, with
each log path cut::

   scale_threshold_five     caught by bench:run/test=scale_commits,scale_reset,scale_carriers,scale_sustained: BENCH FAIL cycle 92 (82.233 ns): error word 1 of segment 0: expected error b2a06da7a48d0215 (carrier 1 code 9 type 5 sequence 1), seen error 92a04b6d086f02c5 (carrier 0 code 9 type 5 sequence 1)
   scale_before_empty       caught by bench:run/test=framing: BENCH FAIL cycle 19 (17.336 ns): error word 0 of segment 0: expected error 90a0000000000105 (carrier 0 code 8 type 5 sequence 0), seen error 92a0000000000105 (carrier 0 code 9 type 5 sequence 0)
   scale_threshold_three    caught by bench:run/test=scale_commits,scale_reset,scale_carriers,scale_sustained: BENCH FAIL cycle 1336 (1188.149 ns): result word 6 of segment 0: expected result 607fe20277b00006 (carrier 3 subband 0 rank 4 precoder 65296 C 5053 runs 4 lane 0 index 0 sequence 6), seen result 607fe20000100006 (carrier 3 subband 0 rank 4
   scale_code_ten           caught by bench:run/test=reset: BENCH FAIL cycle 929 (826.326 ns): error word 1 of segment 1: expected error d2a0400000000225 (carrier 2 code 9 type 5 sequence 1), seen error d4a0400000000225 (carrier 2 code 10 type 5 sequence 1), after: note: segment 0 cut by a reset wit
   scale_refused_queued     caught by bench:run/test=random,seed=1: BENCH FAIL cycle 2063 (1834.452 ns): result word 0 of segment 0: expected result 606e44e739f00680 (carrier 3 subband 0 rank 4 precoder 29223 C 14799 runs 4 lane 0 index 13 sequence 0), seen result 0078670000100180 (carrier 0 subband 0 rank
   scale_carrier2_flag_low  caught by bench:run/test=random,seed=2: BENCH FAIL cycle 1324 (1177.481 ns): error word 4 of segment 0: expected error d2a126efaaa20125 (carrier 2 code 9 type 5 sequence 4), seen error b2a122301cb40315 (carrier 1 code 9 type 5 sequence 4)

Every fault was caught, so ``eco/scale_check/test.patch`` needs no new
case. Both threshold faults fail the scale run alone, which holds the
commits at ``snr`` 3 and 4 (``scale_commits``), so the threshold rests on
that one run. The carried cases hold refused commits of their own, as the
case generator's comparison with the rank revision lists them (``reset`` 1,
``random_seed1`` 1, ``random_seed2`` 4, ``rank_packets`` 2), so the code and
queue faults also fail those runs. ``framing``, ``tables`` and ``reset``
hold ERR_EMPTY commits at ``snr`` below 4, which the priority fault turns
into ERR_SCALE. The check noted that its copies lack 973 built files of over
1 MB, and the clean copy's bench passed without them.

The following was not checked:

* Only carrier 2's flag was held at 0. The scale cases refuse commits on
  every carrier, but the other three carriers were not faulted.
* The priority fault keeps the queue wait of the refused commit. No case
  at the ports finds the queue full at a commit, so a fault that refuses
  without that wait is left to the white-box case ``scale_stall`` of
  ``make check-stall``, which ``make check-stall-bad`` sees fail with
  ``tests/cases/scale_stall_no_wait.patch``. The sign-off bench does not
  run it.
* The faults are in the RTL alone. The metal-only netlist's separate flags
  for each carrier are held to the RTL by the equivalence check, not by
  these faults.
