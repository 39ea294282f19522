..
   ============================================================================
   mutants_cbs4.rst : surviving mutants of the four-lane draw
   ============================================================================

==========================================
Mutants of the four-lane draw
==========================================

1 Survivors
===========

The sign-off command draws the mutants of ``cbs4`` from the four-lane RTL,
so its draw differs from the three-lane one. Its mutant check passes with 27
of 30 caught in the default draw and 19 of 20 in the control draw, and
names four survivors::

   note: survivor 1 (all): rtl/cbs_ingress.sv:349: the arm 'DROP: begin' is never taken, in the logic of u_cbs.u_ingress.state_d (Yosys's $pmux, pin S, bit 0 of 7)
   note: survivor 15 (all): rtl/cbs_lane_rank.sv:118: u_cbs.gen_lane[0].u_lane.u_rank.seq[8] inverted in 'if (is_end) begin', in the logic of u_cbs.gen_lane[0].u_lane.u_rank.seq (Yosys's $mux, pin A, bit 8 of 10)
   note: survivor 27 (all): rtl/cbs_sync.sv:18: u_cbs.u_monitor_if.u_strobe_sync.stage1_q inverted
   note: survivor 92 (control): rtl/cbs_scorer_core.sv:452: 'update_tag.col == 2'(k)' inverted, in the logic of u_cbs.u_scorer.u_core.residual

Each was applied by hand to a copy of the RTL and run on the four-lane
bench, and its effect at the ports was traced. Mutant 1 is now caught by a
new run, mutants 27 and 92 are proved equivalent by the project's own
proofs, and mutant 15 stays a survivor.

=======  =======  =============================  ==============================
Mutant   Draw     Effect at the ports            Now
=======  =======  =============================  ==============================
1        all      ``in_ready`` one cycle early   caught by test=drop_header
                  after a drop
15       all      result words 1 to 4 cycles     survivor
                  late
27       all      none                           equivalent (strobe_stage1)
92       control  none                           equivalent (residual_col)
=======  =======  =============================  ==============================

2 Mutant 1, caught by test=drop_header
======================================

In state DROP the mutant returns to IDLE after one cycle instead of waiting
for a beat with ``in_first`` or ``in_last``. IDLE also discards beats that do
not start a packet, so every packet, error word and result stays the same.
Only a header that ends a drop after at least one dropped beat is taken a
cycle earlier, which moves ``in_ready`` by a cycle. The interface
specification gave no cycle timing for the decoder, so no run could catch
it. Section 3 of the interface specification now states how the decoder
takes beats and when ``in_ready`` falls while ``in_valid`` is held high.

The four-lane bench gains test=drop_header (34 beats, ``in_valid`` held
high), whose cases give the expected spacing of every transfer from those
rules and which fails on any other. It covers drops ended by a header after
zero to three dropped beats, a drop ended by ``in_last``, long Gram, table
and SNR packets, and a Gram packet cut by a header. On mutant 1 it fails at
each header that ends a drop after a dropped beat::

   BENCH FAIL cycle 19 (16.891 ns): beat 6 transferred 1 cycles after the beat before it, expected 2

The three-lane level runs as released, without it.

3 Mutants 27 and 92, proved equivalent
======================================

Mutant 27 inverts the first stage of the monitor strobe synchronizer. The
strobe is used only through the change of the synchronized value from one
cycle to the next, which the inversion leaves unchanged, and only once the
reference is valid, at least four edges after a reset or an enable. Job
``strobe_stage1`` of ``make mutant-proofs`` binds the mutated synchronizer
beside the original and proves that the two edges agree in every cycle in
which the reference is valid, for all time after a core reset. Every
flip-flop starts free, so the sign-off command's start from zeros is
covered. A synchronizer stuck at 0 (``strobe_stage1_stuck``) ends in a
counterexample at frame 5.

Mutant 92 inverts the column compare of the diagonal update in the
residual store. Only the compare against column 0 is mutated, so the
diagonal updates of columns 1 to 3 also write ``residual[0]``. Column 0's
pivot is read before any update, and the next score writes ``residual[0]``
before it reads it, so the extra writes are never used. Job
``residual_col`` keeps column 0 as the mutant writes it beside the real
store and compares the two wherever column 0 is read, through one score and
260 frames. With the ``idle`` proof of runs/mutants_26_99.rst this covers
every sequence of scores. The shadow store is written by hand in
``scripts/mutant_residual.sv`` from the mutated line, not copied from the
RTL by the script. The bad input, the column-term write of column 0 taken by
the other columns (``residual_col_bad``), ends in a counterexample at frame
7.

The proof runs are below::

   PASS idle: idle holds while no score starts, and nothing is consumed
   PASS inverse_zeros_write: equal at every use through one score and 260 frames
   PASS inverse_reciprocal_col: equal at every use through one score and 260 frames
   PASS residual_col: equal at every use through one score and 260 frames
   PASS strobe_stage1: equal at every use, for all time after a core reset
   FAIL inverse_zeros_col: counterexample at frame 31
   FAIL residual_col_bad: counterexample at frame 7
   FAIL strobe_stage1_stuck: counterexample at frame 5

The sign-off command's own proof does not finish on the whole design, so it
still lists both as survivors.

4 Mutant 15, a survivor
=======================

Mutant 15 flips bit 8 of lane 0's sequence at every decision that is not an
end marker. Lane 0 then ignores the sorter's threshold on every other
hypothesis and writes extra survivor words. These lie below the sorter's
fourth-best key, so the best four, the scores and the result words are
unchanged. The result words come a few cycles later: in test=survivors,
results 84 to 90 are 1 to 4 cycles late, and in test=framing and
test=tables one result each is 1 cycle late. The extra writes alternate
with rejected hypotheses, so the sorter's reads keep up and the lane never
stalls. The delay cannot move the rates of the interface specification,
whose result latency is not fixed (Section 12.2), so no test derived from
the specification catches it. It is not equivalent either, and stays a
survivor.

5 Not covered
=============

* test=drop_header checks the decoder's timing with ``in_valid`` held high
  and no waits. The waits of Section 7 of the interface specification and
  gaps in ``in_valid`` are not checked for their cycle timing by any run.
* The four-lane bench now has 12 runs, the most that the sign-off command
  takes, so a further run needs another merged into it.
* Mutant 92's proof rests on a shadow store written by hand, and like the
  proofs of runs/mutants_26_99.rst on the reasoning that a score starts only
  from an idle core.
