..
   ============================================================================
   mutants_rank_eco.rst : mutants drawn in the rank restriction patch
   ============================================================================

==============================================
Mutants in the patched logic of cbs4_rank_eco
==============================================

1 Draws
=======

The revision ``cbs4_rank_eco`` is the four-lane RTL with
``eco/rank_restriction/rtl.patch`` applied to a copy in
``build/cbs4_rank_eco/src``. The sign-off command draws its mutants over the
whole block, so its sign-off run did not show whether any fell in the few
lines that the patch adds. The mutants check was therefore run again on its
own, outside CI, with the default draw and then with seeds 1 to 14, at two
threads a run and two runs side by side, until at least ten distinct
mutants had been drawn in the patched logic::

   signoff run signoff/cbs4_rank_eco.toml --only mutants -j 2 --out build/f3/rank_default
   signoff run signoff/cbs4_rank_eco.toml --only mutants -j 2 --seed N --out build/f3/rank_seedN

The sources were those of commit a28aab8, and the patched copy was checked
to be exactly the released sources with both rank patches applied. The
default draw repeats the sign-off run's draw mutant for mutant. One run
took 4.8 to 9.3 minutes and at most 1.0 GB.

The draws and their results are listed below. Each draw holds 30 mutants
over all modules (26 must be caught) and 20 in control logic (14 must be
caught).

============  ============  ============  ======  ======  ================
Run           All           Control       Result  Time    In patched logic
============  ============  ============  ======  ======  ================
rank_default  28 of 30      19 of 20      pass    4:45    0
rank_seed1    26 of 30      20 of 20      pass    6:26    2
rank_seed2    28 of 30      19 of 20      pass    5:27    2
rank_seed3    28 of 30      19 of 20      pass    6:46    2
rank_seed4    29 of 30      19 of 20      pass    5:46    2
rank_seed5    26 of 30      20 of 20      pass    7:08    0
rank_seed6    28 of 30      18 of 20      pass    7:00    2
rank_seed7    28 of 30      18 of 20      pass    7:12    0
rank_seed8    28 of 30      19 of 20      pass    6:44    1
rank_seed9    28 of 30      20 of 20      pass    5:59    1
rank_seed10   25 of 30      18 of 20      fail    9:19    0
rank_seed11   29 of 30      18 of 20      pass    6:00    1
rank_seed12   27 of 30      17 of 20      pass    8:58    3
rank_seed13   29 of 30      19 of 20      pass    6:52    1
rank_seed14   26 of 30      18 of 20      pass    9:13    2
============  ============  ============  ======  ======  ================

2 Mapping
=========

``scripts/mutant_patch_map.py`` reads the hunks of the RTL patches, in the
order that make applies them, and computes the added or changed lines of
each file of the patched copy. The lines of an earlier patch are carried
through the later ones, so the same script serves a revision with a second
patch on top. It first checks every patched line against the copy, and
fails when the copy is not the patched one. A mutant lies in the patched
logic when its place is on a patched line (``line``), or when the signal
that it mutates, or the signal whose logic it is, is declared by the patch
in the same file (``signal``). The second rule is needed because the
sign-off command places a register's mutants on the line of its
``always_ff``, which the patch does not change: eight mutants of the new
slot register ``exclusion_q`` were placed at ``cbs_lane_matrix.sv:32``. A
declaration that the patch only widens or re-punctuates (``queue_data``,
``scale``) does not count as new. ::

   python3 scripts/mutant_patch_map.py $(ls -v build/f3/rank_*/mutants/mutants.csv) \
     --patch eco/rank_restriction/rtl.patch --copy build/cbs4_rank_eco/src \
     --place rank_seed12:32=build/cbs4_rank_eco/src/rtl/cbs_ingress.sv:423 --ranges

   mutants 781
     on patched lines             11, distinct  10  (caught 11)
     on new signals elsewhere      8, distinct   7  (caught 8)
     in patched logic             19, distinct  17  (caught 19)

A change with no place fails the script, and its place must then be given
with ``--place``. One did so: mutant 32 of ``rank_seed12`` inverts an
address bit of a ``$memwr_v2`` of ``snr_q``. Its address is a constant, so
it is the reset loop's write at ``cbs_ingress.sv:423``, which the patch does
not change.

The script was seen to fail on a bad input.
``tests/cases/mutant_map/planted_past_end.csv`` holds a planted mutant on
line 1127 of the 131-line ``cbs_lane_issue.sv``, as a stale mutants.csv
would::

   mutant_patch_map: tests/cases/mutant_map/planted_past_end.csv: mutant 1: line 1127 lies outside build/cbs4_rank_eco/src/rtl/cbs_lane_issue.sv (131 lines)
   mutant_patch_map: FAIL, 1 error(s)

``tests/cases/mutant_map/planted_in_patch.csv`` plants a mutant on the
changed marker line (``cbs_lane_issue.sv:127``) and one on ``exclusion_q``
at the ``always_ff`` line. The script maps both into the patch, and leaves
the neighbouring line 126 and ``gram_q`` on line 32 outside it.

3 Mutants in the patched logic
==============================

The 19 mutants drawn in the patched logic are listed below, with the bench
run that caught each. They are 17 distinct mutants, because two were drawn
twice. Every one was caught, so no survivor needs a new test and
``eco/rank_restriction/test.patch`` is unchanged.

===========  ======  ====================================  ======  ==============================================  ==============
Run          Mutant  Place                                 By      Change                                          Caught by
===========  ======  ====================================  ======  ==============================================  ==============
rank_seed1   0       ``cbs_scorer.sv:302``                 line    ``~set_empty`` stuck at 1 in the result word    rank cases
rank_seed1   3       ``cbs_lane_matrix.sv:32``             signal  lane 1 slot 0 ``exclusion_q[1]`` stuck at 1     back_to_back
rank_seed2   24      ``cbs_lane_matrix.sv:32``             signal  lane 3 slot 1 ``exclusion_q[1]`` stuck at 0     rank cases
rank_seed2   102     ``cbs_ingress.sv:424``                line    reset of ``exclusion_q`` stuck at 0             monitor
rank_seed3   1       ``cbs_lane_matrix.sv:32``             signal  lane 0 slot 0 ``exclusion_q[0]`` stuck at 1     random seed 1
rank_seed3   96      ``cbs_ingress.sv:686``                line    queue pop stuck at 1, ``job_count_q``           monitor
rank_seed4   5       ``cbs_lane_issue.sv:88``              line    lane 2 ``exclusion[2]`` inverted at issue       commits
rank_seed4   97      ``cbs_ingress.sv:686``                line    queue pop inverted, ``job_exclusion_q``         monitor
rank_seed6   17      ``cbs_scorer.sv:299``                 line    ``winner_fields[1]`` stuck at 1                 back_to_back
rank_seed6   20      ``cbs_lane_matrix.sv:32``             signal  as rank_seed1 mutant 3                          back_to_back
rank_seed8   26      ``cbs_lane_matrix.sv:32``             signal  lane 1 slot 0 ``exclusion_q[0]`` stuck at 1     random seed 1
rank_seed9   27      ``cbs_lane_matrix.sv:32``             signal  lane 2 slot 0 ``exclusion_q[3]`` inverted       monitor
rank_seed11  92      ``cbs_ingress.sv:686``                line    queue pop inverted, ``job_carrier_q``           monitor
rank_seed12  8       ``cbs_ingress.sv:424``                line    reset synchronizer stuck at 1 in the reset of   monitor
                                                                   ``exclusion_q``
rank_seed12  30      ``cbs_lane_matrix.sv:32``             signal  lane 1 slot 0 ``exclusion_q[1]`` stuck at 0     rank cases
rank_seed12  95      ``cbs_ingress.sv:686``                line    queue pop stuck at 1, ``job_exclusion_q``       monitor
rank_seed13  8       ``cbs_lane_matrix.sv:32``             signal  lane 3 slot 0 ``exclusion_q[3]`` stuck at 1     monitor
rank_seed14  15      ``cbs_lane_issue.sv:88``              line    lane 2 ``exclusion[4]`` inverted at issue       back_to_back
rank_seed14  95      ``cbs_ingress.sv:424``                line    as rank_seed12 mutant 8                         monitor
===========  ======  ====================================  ======  ==============================================  ==============

"Rank cases" is the run ``test=rank_exclusion,rank_jobs,rank_packets,
rank_reset,rank_sustained``. The run named is the one that the sign-off
command reports, the first to fail of those that ran. Two of the mutants on
line 686 (``job_carrier_q``, ``job_count_q``) mutate released registers on
the line that the patch widened, and count only by their line.

4 Not covered
=============

* No draw placed a mutant on the type-6 decode (``cbs_ingress.sv:276-286``),
  the exclusion write (432 to 434), the queue's input word (617), the
  scorer's count-0 branch (``cbs_scorer.sv:241-245``), the marker gate
  (``cbs_lane_issue.sv:127``) or the Gram store's job register
  (``cbs_gram_store.sv:84``). The bench's handling of those lines rests on
  the rank cases alone, with no mutant evidence.
* The mapping is by line and by new signal. A mutant in released logic
  whose effect the patch changes, such as the lane's marker path in
  ``cbs_lane_rank.sv``, which now also carries excluded entries, counts as
  outside the patch.
* Draw ``rank_seed10`` fails the bar of the whole-block draw with 25 of 30
  caught. Its five survivors are outside the patched logic
  (``cbs_sorter.sv:165``, ``cbs_scorer_core.sv:421``,
  ``cbs_sorter_merge.sv:31``, ``cbs_ingress.sv:548``, ``cbs_lane.sv:52``).
* The 15 draws leave 56 survivors in all, none in the patched logic and
  most in the released lane, sorter and scorer control (13 in
  ``cbs_lane_rank.sv``, 6 in ``cbs_sorter.sv``, 6 in
  ``cbs_scorer_core.sv``). They are listed in each run's
  ``mutants/mutants.csv`` and are not answered here.
