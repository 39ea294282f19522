=======================================
Ubeda-CBS design review
=======================================

1 Plan review
-------------

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show, each with its failing case. The plan was
then fixed. Each finding is listed below with its fix and the test or run that
covers it. Tests are runs of the top-level testbench, named by their ``test``
argument. The status column gives the final state from the closing run r09.
The ten runs (test=workload, back_to_back, survivors, commits, framing,
tables, monitor, reset and random with seeds 1 and 2) passed in the bench
check of the sign-off command at commit 21cc1b3 with four lanes, at commit
17c1742 with three lanes, and in the bench check of sign-off run r09 on the
frozen RTL. In run r09 the same runs also passed on the synthesized and the
final netlist from four start states (gate-level check).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Two one-subband jobs, both for subband 0, run back to back. A lane that
       finishes the first job early judges the second job's columns against
       the first job's fourth-best bound, and the second job's best hypothesis
       is dropped without an error.
     - serious
     - The sorter's threshold is tagged with a 10-bit subband sequence number
       that the lanes and the sorter advance at every end flag. A lane ignores
       a threshold whose number differs from its own.
     - test=back_to_back
     - passed in the bench check of run r09
   * - R2
     - With sorting one subband behind screening, every hypothesis of a new
       subband survives. A lane with 256 rank-2 entries writes 257 words into
       a 256-word list, which overflows within a few subbands. A diagonal Gram
       matrix, on which every hypothesis ties, does the same.
     - serious
     - The sorter works on the subband being screened. Each lane also keeps
       its own fourth-best key as a threshold, the compare is strict on the
       full key (B, lane, index), and a full list stalls its lane.
     - test=workload, test=survivors
     - passed in the bench check of run r09
   * - R3
     - A report period that sends its SNR packet before its commit makes the
       commit wait until every earlier job is scored. The lanes idle about 500
       cycles per job, and the column rate falls to about 89%.
     - serious
     - The SNR scale is copied into the job at the commit, monitor packets
       take effect at once, and only table writes wait for earlier jobs.
     - test=workload
     - passed in the bench check of run r09.
       Column rate 99.66% against 99% (test=workload, run r09)
   * - R4
     - A commit with a subband count of 0, or a job whose last subband the
       scorer never reads, leaves its bank in use. The carrier's next Gram
       packet then holds ``in_ready`` low for good.
     - serious
     - A bank is released when its job retires from the scorer, and a commit
       with a count of 0 is malformed.
     - test=commits
     - passed in the bench check of run r09
   * - R5
     - A Gram packet cut short is dropped, and the following commit searches
       the stale word of two periods earlier. A second commit without a Gram
       packet closes a bank that may still be searched.
     - serious
     - The ingress counts the Gram packets it accepts in subband order, and a
       commit whose count is 0 or differs from that count is malformed.
     - test=commits
     - passed in the bench check of run r09
   * - R6
     - The sender is not reset with the block. After a reset that cuts a Gram
       packet, its second payload beat is decoded as a header and can execute
       as a commit.
     - serious
     - ``in_first`` marks header beats. After a reset the ingress drops beats
       until one with ``in_first``, and ``in_first`` inside a packet ends
       that packet as malformed.
     - test=framing, test=reset
     - passed in the bench check of run r09
   * - R7
     - Clearing the monitor enable drops strobe and count together, and the
       edge detector loads a mixed count that the monitor never produced.
       After a core reset the synchronizer's reset value differs from a strobe
       held at 1, and an old count is reported as new.
     - serious
     - The enable register gates the strobe in the core clock domain, and the
       edge detector takes its reference only once both synchronizer stages
       and the previous-value register hold values sampled with the enable
       set.
     - test=monitor
     - passed in the bench check of run r09
   * - R8
     - Within the 30 ps arrival spread a count bit can reach its flip-flop just
       after the strobe. One clock edge then catches the new strobe with the
       old bit, and the port shows a mixed word.
     - serious
     - The port register loads the synchronized count one edge after the
       strobe is detected. The worst case is five edges, about 3.7 ns against
       4,445 ps.
     - test=monitor, with its latency assertion
     - passed in the bench check of run r09. The project's latency check
       gives 4 edges, 5 with a late first stage, against 5 (run r09)
   * - R9
     - The sign-off limits were looser than the targets. The size check allows
       1.5 times a cell limit that is itself twice the estimate, and a
       column-rate goal of 95% allowed about 25 idle cycles per subband.
     - serious
     - The column-rate goal is raised to 99%. The cell ceiling stays, because
       synthesis settings alone move the count by half, and the planned size
       of about 47,000 cells is held by the choice of ``LANES`` and the
       project's own count.
     - synthesized cells at the chosen ``LANES`` against 47,000, in the
       README's target table
     - 43,473 cells at three lanes against 47,000 (43,458 standard cells
       and 15 macros, size check of run r09). Column rate 99.66% against 99%
       (test=workload, goals check of run r09)
   * - R10
     - The scorer's own reads were left out of its budget. Four 120-cycle
       scores plus reads exceed the 484 columns claimed, and with 128 rank-2
       entries per lane the lanes ran at 53%.
     - moderate
     - An exact score takes at most 80 cycles at rank 4, and a subband at most
       340 cycles with reads. The specification states the throughput
       condition.
     - test=tables (short-table rate) and the scorer's cycle count
     - passed in the bench check of run r09, short-table rate 85.33%. The
       scorer's unit testbench gives 64 cycles at rank 4 and 295 per subband
       (commit e748a08)
   * - R11
     - The end marker of one subband and the next survivor need the list in
       the same cycle.
     - moderate
     - The end flag travels in the last survivor word, and a separate marker
       is written only when the last hypothesis does not survive.
     - test=survivors
     - passed in the bench check of run r09
   * - R12
     - Four scorer reads against a two-entry prefetch stall a lane in a run of
       rank-1 entries.
     - moderate
     - Four entries are prefetched.
     - test=survivors
     - passed in the bench check of run r09
   * - R13
     - Every fake RAM input needs 55 ps of hold after derating, about 28 ps
       more than a flip-flop gives at FF. The 1,530 input nets would need
       3,000 or more hold buffers, which the cell plan did not hold.
     - moderate
     - Each SRAM clock pin gets a buffer of its own, fed from the tap of the
       ungated tree that puts it about 40 ps ahead of its input registers, and
       1,000 hold buffers are planned.
     - the routed block's hold buffer count and SRAM input hold slack at FF
     - closed in run r09, where each SRAM clock has a branch of two buffers
       from a tap of the tree. 768 hold buffers against the 1,000 planned (scan
       shift 264, RAM inputs 135, ports 0, functional data 369, counted by
       class on the final database). The RAM clocks lead their drivers by
       25.4 to 47.8 ps at SS and 13.5 to 30.5 ps at FF, and hold at FF is met
       with +11.0 ps, SRAM inputs included (estimate). At ``cbs4`` the lead
       is 55 ps: 939 hold buffers, 112 of them on RAM inputs (run r12)
   * - R14
     - Bank rows flush with the outline put every M4 pin half a pitch off
       track.
     - moderate
     - Macro origins are placed on M4 tracks, with a y offset of 0.024 um for
       MX and R180, and H is a multiple of 2.16 um.
     - the floorplan check in CI, track alignment of every macro pin
     - passes in the CI layout check (rule macro_pins_on_m4_tracks, 0 pins
       off track) and in sign-off run r09, whose routing check found 0
       violations and whose LVS check found none of the 52,949 nets open
   * - R15
     - A table write cut short was said to be dropped, but the entries it
       delivered are already written.
     - moderate
     - The specification states that delivered entries stay written and that
       an error word is sent.
     - test=framing
     - passed in the bench check of run r09

2 Further cases
---------------

Three further faults were found by reading the plan, not by a run, and a
fourth case by working the arithmetic of specification Section 2 through a
codebook of every rank. They are listed below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - A malformed commit left the carrier's count of accepted Gram packets as
       it was. Every Gram packet of the next period was then out of order, so
       the carrier was locked out.
     - serious
     - Every commit, good or malformed, clears the carrier's count, and a Gram
       packet for subband 0 restarts the fill bank.
     - test=commits
     - passed in the bench check of run r09
   * - C2
     - Nothing defined where a table ends, and a lane with an empty table wrote
       no end flag, so the sorter waited for good.
     - serious
     - The table-write header sets a per-lane active entry count, which is 0
       after reset. A lane with a count of 0 writes only an end marker, and a
       commit while every count is 0 is malformed.
     - test=tables
     - passed in the bench check of run r09
   * - C3
     - Prefetched entries survived a table write, so the next job screened
       stale hypotheses.
     - serious
     - A table write invalidates the lane's prefetched entries and any fetch
       in flight.
     - test=tables
     - passed in the bench check of run r09
   * - C4
     - Four lanes hold a codebook of every rank, 128 entries, in which rank r
       of beam b and co-phasing c takes the first r of the orthogonal columns
       (b, c), (b, c+2), (b+4, c) and (b+4, c+2). With ``snr`` near 0xF000
       and rank-one channels, every subband reports a rank-4 hypothesis,
       while rank-1 entries of the same table have higher exact scores. The
       bound of a rank-r hypothesis exceeds its capacity by about
       (r - channel rank) x log2(SNR), so the four best bounds are all rank
       4 and no rank-1 entry is scored.
     - serious
     - No fix: the requirements fix the four-best screening. Specification
       Sections 1 and 2.9 state that the choice is made among the four best
       bounds.
     - the reference model, outside the bench
     - open, no fix

3 Four-lane derivative review
-----------------------------

The plan of the four-lane configuration ``cbs4`` (specification Section 13)
was reviewed in the same way, by a reader who had only the requirements,
the plan and the released project. The findings are listed below with
their fixes and the tests or runs that cover them. The status column gives
the state from runs r10, r11 and r12.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - ``cbs_top`` declares ``LANES`` = 3 with no macro, and neither the
       synthesis script, the equivalence reference, the testbench nor the
       case generator passes one, so a "four-lane" build is the three-lane
       netlist. The layout check read ``LANES`` from ``cbs_top.sv``, and
       the outline, build folder and configuration were fixed to ``cbs``.
     - serious
     - The wrapper ``rtl/cbs4_top.sv`` holds ``cbs_top`` at ``LANES`` = 4.
       Every script takes its prefix, lane count, outline, build folder and
       configuration from one level setting (``levels/*.mk``).
     - four-lane synthesis log, layout check's macro count,
       ``make release-netlist``
     - 52,553 cells and 17 macros (run r10); the layout check counts 17
       macros at four lanes; the three-lane netlist's sha256 equals a build
       of commit 031e765
   * - D2
     - Extending the three-lane placement puts lane 3's table under bank 3
       and lane 2's above bank 7, which blocks M2 and M4 over 178 of 192 um
       along x = 162 to 179 um and leaves a 14 um window for more than 700
       nets.
     - serious
     - Lanes 2 and 3 stand east of the bank rows, out of line with every
       bank column (specification Section 13.3).
     - first global route of ``cbs4`` and its usage map read over x = 140
       to 200 um; the layout check's ``m2_m4_window`` rule
     - no overflow at the first global route, no bin above 46% over x = 140
       to 200 um (run r11); narrowest window 60.4 um, and the planted D2
       placement fails at 14.3 um
   * - D3
     - With no die-area goal and the flow's default outline, a four-lane
       floorplan would be 238.896 x 183.600 um at 58.6%, and the layout
       check's utilization band of 50 to 60% would pass it.
     - serious
     - The outline is fixed at 250.128 x 192.240 um by the floorplan rule,
       locked as a goal of at most 48,085 um2, and set in the level
       setting. The utilization band is narrowed to the rule's rounding, and
       the outline check runs in CI.
     - ``cbs4`` floorplan log, goals check, planted fault of
       ``flow-faults`` (the derivative on the three-lane outline)
     - the rule gives the setting's outline (53.3%); die area 48,085 um2
       within the goal; the planted fault fails at 58.5% in CI
   * - D4
     - Two levels with one top cell would hand over two different
       ``cbs_top`` GDS and LEF views that can be mixed, and the README's
       "signed off" would no longer hold while the derivative is open.
     - serious
     - The derivative's top cell is ``cbs4_top``, its views go to their own
       folder under its names, and the README gives each level's status.
     - views check of each level (LEF outline against the GDS and the DEF),
       README's table per level
     - both levels' views read back with the outline matched (runs r11
       and r12)
   * - D5
     - With 1,000 columns per subband, three lanes take 333 cycles and four
       lanes 295, because the scorer's budget then sets the rate, so the
       gain is 0.885 and not 0.75.
     - serious
     - The specification states the condition: at least 340 columns per
       lane, 1,360 per subband (Section 13.4).
     - test=spread of the four-lane bench
     - 5,758 cycles against three quarters of 7,679 (ratio 0.7498, model
       0.7500); with 1,000 columns and a model that leaves out the scorer's
       budget, the check failed as it must
   * - D6
     - The monitor's arrival spread and strobe-to-port latency, the lane
       range of a table write, the four-lane case folder and the bench time
       were left to the three-lane block's checks.
     - lesser
     - The own checks run on ``build/cbs4`` at the monitor's new position,
       ``doc/interface.rst`` gives the lane range at each level, the
       four-lane cases have their own folder, and the four-lane cases are
       kept short.
     - ``make LEVEL=cbs4 check-own``, ``make cases-check``, bench check
     - spread 4.24 ps, latency 4 edges plus 1 (run r12); the three-lane
       cases unchanged; the four-lane bench within its 40 s

4 Speed grade review
--------------------

The plan of the 1.25 GHz grade ``cbs4_fast`` (specification Section 14) was
reviewed in the same way, by a reader who had only the requirements, the
plan, the locked limits and the released project, and who worked its
budgets through. The findings are listed below with their fixes and the
tests or runs that cover them. The status column gives the state from the
grade's first placement, run r13, and from its sign-off run. The reader also
worked through RAM input setup (43 ps at 800 ps on the routed block of
``cbs4``), the IR drop, the SLVT cap and the strobe-to-port latency, and
found them met with margin.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The synthesis script reads the functional constraints, so a level
       period of 800 ps would map the grade at 800 ps and rebuild every path
       of ``cbs4`` with less than 89 ps of slack. The outline rule's next
       height step gives 252.72 x 194.40 um (49,129 um2), which misses the
       die-area goal of 48,085 um2. The margin to that step is 98 um2 of
       scan-swapped cell area (specification Section 14.4), and one added
       128-bit stage in each lane alone is 187 um2.
     - serious
     - Each level setting carries a synthesis period, 889 ps at all three
       levels, and the grade's netlist is that of ``cbs4`` apart from the
       top module's name. A later RTL or synthesis change that would pass
       the margin is planned and reviewed again as a change of slot.
     - ``make LEVEL=cbs4_fast grade-netlist`` in CI, with
       ``grade-netlist-bad``, and the floorplan log's outline and
       utilization
     - in run r13 the netlist equals that of ``cbs4`` apart from the top
       module's name, and the floorplan log gives the rule's outline,
       250.128 x 192.240 um at 53.3%. Run r14 signed off that outline, die area
       48,084.6 um2, with the die-area goal met. Closed
   * - S2
     - From the mean clock arrival, 800 - 489 = 311 ps, less 25 ps of setup
       uncertainty and about 30 ps of SDFHx1 setup at SS, leaves about
       255 ps for the ``rpt_ready`` port buffer, the ``out_free`` gate, the
       tree to 128 enables and each enable mux, less the capture register's
       early arrival. On the routed block of ``cbs4`` (run r12) the path
       misses by 39.4 ps at 800 ps. The port buffer is placed by the clock
       tree step and kept from repair, so it can be neither upsized nor
       swapped.
     - serious
     - The specification gives every port's share, computed this way
       (Section 14.3). The clock tree step sizes the kept buffers at
       ``rpt_ready`` and ``in_valid`` by trying BUFx3 to BUFx16f in LVT and
       SLVT and keeping the best slack.
     - every port path's slack at placement (run r13) and at sign-off
     - after the repair at placement in run r13, ``rpt_ready`` +22.2 ps,
       ``in_valid`` +107.7 ps, ``in_data`` +101.9 ps, ``rpt_valid`` and
       ``rpt_data`` +52.7 ps, ``in_ready`` +126.5 ps and ``mon_data``
       +119.1 ps, before the buffers are sized. At sign-off in run r14,
       ``rpt_ready`` +23.2 ps (buffer BUFx6f SLVT), ``in_valid`` +36.9 ps,
       ``in_data`` +71.2 ps, ``rpt_valid`` and ``rpt_data`` +93.6 ps,
       ``in_ready`` +168.0 ps and ``mon_data`` +109.3 ps. Closed
   * - S3
     - The first probe of the gap took the three-lane layout, and the
       plan's closure covered only the lane column stages and the scorer
       loop. Timed with the grade's constraints, the routed block of
       ``cbs4`` (run r12) fails at 530 endpoints (-9.63 ns), and the
       ingress partial sums (-47.8 ps), the lanes' log2 (-44.9 ps) and SNR
       (-43.3 ps) stages and the sorter merge (-27.0 ps) fail as well.
     - serious
     - The probe was repeated on ``cbs4`` with the 800 ps period and the
       400 ps bounds, and the closure covers every failing class. Setup
       repair with SLVT follows detailed placement and acts on every
       endpoint, whatever its class.
     - the worst paths by class at the grade's first placement (run r13),
       against the classes of the probe
     - before the repair in run r13, 845 endpoints failed in ten classes,
       the worst at -134.7 ps in lane 3's issue stage, a class the probe
       did not show. After it the worst slack was +13.6 ps with SLVT at
       9.54% (specification Section 14.5). At sign-off in run r14 no class
       fails, the worst being the lane column (+19.2 ps) and the scorer core
       (+19.4 ps). Closed
   * - S4
     - ``scan_out[11]`` has 33.7 ps against 444 ps in run r12, and so fails
       the 400 ps functional bound by 10.3 ps. The layout's constraints
       replace that bound with an output delay of 20% of 889 ps (178 ps),
       which at 800 ps allows 597 ps, so placement and tree repair never see
       the bound.
     - lesser
     - The layout's scan port delays follow the level's period, and at
       ``cbs4_fast`` the scan outputs are timed against the functional
       half-cycle bound from placement on. The released levels keep the 20%
       share.
     - the scan outputs' slack in mode ``func`` at placement and at
       sign-off
     - +121.1 ps at placement in run r13 and +91.0 ps at sign-off in run
       r14. Closed

5 Rank restriction revision review
----------------------------------

The plan of the revision ``cbs4_rank_eco`` (specification Section 15) was
reviewed by a reader who had only the requirements, the plan and the
released project, and who worked its cases through the RTL and the case
generator. The findings are listed below with their fixes and the tests or
runs that cover them. The status column gives the state from run r15, the
revision's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The exclusion first took commit header bits [19:16], which the
       released block ignores. The released generator fills ignored bits
       at random, and 150 of the 161 noisy commits of the four-lane cases
       have those bits set, one of them to 4'b1111. A sender that is legal
       for ``cbs4`` would then get zero result words from a block of the
       same cell name.
     - serious
     - The restriction arrives in packet type 6, which is malformed in the
       released block, and is stored per carrier like ``snr``. No other
       header bit changes its meaning (interface specification,
       Section 13).
     - the released four-lane cases run on the revision with their 89
       type-6 packets moved to type 14, compared with the released cases
       beat by beat at every generation (five bad inputs fail the
       comparison), and ``test=rank_packets`` with restriction packets
       between commits, beside SNR packets and in noisy headers
     - bench 15 of 15 on the patched RTL, and the sign-off of run r15.
       Closed
   * - E2
     - A gate at the survival decision in ``cbs_lane_rank`` sees neither
       the entry's rank nor its subband's exclusion, 11 stages after issue,
       when the issue slot may already hold the next subband. With one or
       two entries per lane, a job with no exclusion followed by one that
       excludes rank 1 would have its last subband judged by the second
       job's exclusion.
     - serious
     - The decision is made at issue, where ``head_entry[1:0]`` and the
       slot's exclusion are both at hand, by setting the marker bit of an
       excluded entry. The survival decision is unchanged.
     - ``test=rank_jobs``: eight jobs of one or two subbands per burst, of
       four carriers with changing exclusions, lanes of one and two
       entries; each subband's word changes under the exclusion of the
       subbands one or two places from it
     - a probe on the patched RTL saw 98 slot reloads within 11 cycles
       between subbands whose words differ under each other's exclusion;
       the bench passes. Closed
   * - E3
     - The released ECO stage edits the routed ``cbs4`` (two cells on a
       scan-output path), and a new flop at a chain's end could lengthen
       ``scan_out``, already the worst functional path. With every start
       cell locked the repair edits nothing; with the repair free, an
       upsized start cell moves and fails ``[frozen] placement``.
     - serious
     - Start cells are ``dont_touch`` during the repair and locked for
       legalization. The repair sizes new cells and buffers changed nets,
       and a start cell may only take SLVT in the same footprint, counted
       in ``cells_resized``. No new flop ends a chain.
     - the frozen figures of run r15 and the ``scan_out`` slack in
       ``func`` before and after the ECO
     - in run r15 no start cell moved or changed size, the repair buffered
       changed nets and sized new cells only, and ``scan_out[11]`` keeps
       +33.7 ps in ``func``, as at ``cbs4``. An earlier form of the repair
       needed 24 SLVT swaps of start cells, counted as such. Closed
   * - E4
     - Cells of the routed start block are found by the names of its
       synthesis, but the layout's repairs reuse names for other
       functions. In the first ECO, an inverter of synthesis that the
       repair had made the second half of an inverter pair was reused as
       an inverter, and 23 registers of the ECO netlist differed from the
       patched netlist (sign-off equivalence, gate-level simulation).
     - serious
     - The patch takes a start net only where the start block's own
       netlist, simulated under 16,384 random states, gives the same value
       as the patched netlist, and never for a nearly constant net. A
       second random-state screen follows the patch step, and the sign-off
       proves the result.
     - ``scripts/eco_screen.py`` after every patch step (it fails the
       first ECO netlist at 7 endpoints), and the sign-off's ``equiv`` and
       ``gatesim``
     - in run r15 the proof loop banned 3 matches and proved the 196 left, the screen found
       no differing endpoint of 15,290, and the sign-off's ``equiv`` (6 of
       6) and ``gatesim`` (24 of 24) passed. Closed

The review's lesser notes are covered as follows. CI proves the patched
synthesized netlist equal to the patched RTL (``make
LEVEL=cbs4_rank_eco equiv``) and its CI time was measured alone. Each new
register takes the clock net that the patched netlist gives it: the 32
exclusion bits of the lanes' slots sit on their slots' clock gates, and the
56 others on the ungated tree, as their neighbours. The new registers are
stitched after the nearest flip-flop of their own unit. The scan shift
check, which stopped at its 600 s limit in the release 1.2 run, now builds
in 171 s and shifts in 8 s at ``cbs4`` (commit 9583be0).

6 Spare-cell base and metal-only revision review
------------------------------------------------

The findings on the plan of the spare-cell base ``cbs4_rank_spare`` and
the metal-only revision ``cbs4_scale_eco`` (specification Section 16) are
listed below with their fixes and the tests or runs that cover them. The
base was signed off in run r16 and the revision in run r17.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - The check stops a commit's push, which reaches about 283 registers.
       Copying every changed register's fan-in cone, as the rank ECO did,
       would take about 450 spare gates.
     - serious
     - The patch is made at a cut: the push term, found by its function,
       the error registers' next-state inputs and the ``snr_q`` QN nets
       are found by query and gated with spares. The trial sets the mix.
     - ``make -f Makefile -f tools/scale_eco.mk scale-trial scale-screen
       scale-equiv``: gates by kind, changed nets, screen and proof
     - the single flag took 20 gates and missed 889 ps by up to 281 ps;
       per-carrier flags take 40 gates, proved equal, +72.8 ps in the
       trial (specification Section 16.5). On the base (run r17) the 40
       gates took spares, and the patched registers' worst setup slack
       at SS is +131.4, +109.9 and +100.8 ps. Closed
   * - K2
     - The released ECO removes fill and routes with M2 to M7 open, so the
       router moves neighbours and clock trunks on held layers, and fill
       placed again can differ.
     - serious
     - Fill is never removed. Only the changed nets are routed, on M2 to
       M5, in a session from the DEF with every other net held as special
       wiring, and spliced into the patched DEF.
     - ``flow/metal_route.tcl``, ``scripts/def_splice.py``,
       ``scripts/held_layers.py`` with planted faults, and the sign-off's
       ``frozen`` with ``base_layers`` and the held layers
     - run r17: 0 cells added, removed, moved or resized, 119 nets
       rerouted (goal 150); three nets with M6 and M7 wiring that only
       lost pins are trimmed, not routed again; the GDS XOR is empty on
       M1, V5 to V8 and M6 to M9. ``frozen`` counts 43 V1 vias as M1
       changes, each enclosure inside its pin's M1, listed as exceptions
       with that reason. Closed
   * - K3
     - A base built from the released RTL would drop the rank restriction
       that release 1.3 gives the same cell.
     - serious
     - The base is the rank revision built in full from its patched
       sources, and the scale patches apply on top of the rank patches.
     - ``make LEVEL=cbs4_rank_spare same-netlist`` (in CI, with a bad
       input) and the rank revision's bench on the base
     - the netlists are equal byte for byte, and run 2 of the base passed
       the bench in its sign-off. Closed
   * - K4
     - Zero flags for four carriers were thought not to fit the planned
       ingress spares.
     - serious
     - The ingress holds twice the mapped patch's count of each kind
       within 20 um of the registers that the patch joins, checked on the
       layout. The trial showed that one flag over the carrier select
       misses timing, so the patch uses one flag per carrier and the
       control clusters hold more NAND3, NOR3 and AOI22.
     - ``check-spares`` (``spare_ingress``, with a planted fault) against
       ``spare_patch_counts`` in ``flow/spare_mix.tcl``
     - run 2 met the first trial's counts, and run r16 with the committed
       mix passed ``check-spares``; in run r17 the patch found every
       spare within reach and met timing without repair. Closed

The review's lesser notes are covered as follows. The control clusters
hold drive-2 INV, NAND2 and NOR2 and every cluster a drive-4 BUF. The ECO
clears ``dont_touch`` on each spare that it takes. The scale bench writes a
table before the commit with no SNR packet after a reset, and checks
ERR_EMPTY without it (``test=scale_reset``).

7 Low-power grade review
------------------------

The plan of the low-power grade ``cbs4_lp`` (specification Section 17) was
reviewed by a reader who had only the requirements, the plan, the sign-off
command's notes, the released project and the sign-off run of the released
``cbs4`` layout with its power table and activity. The reader recomputed
the plan's power figures and worked the clock gates' timing through the
released paths. The findings are listed below with their fixes and the
tests or runs that cover them. The status column gives the state from run
r19, the grade's fourth layout, made with the flow of commit d8ec424, which
passed the sign-off with every check and was recorded
(runs/r19_low_power.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - A macro clock gate enabled by the same cycle's ``ce`` ends the
       enable path at the gate instead of the macro pin. The capture edge
       moves earlier by the gate's delay and the gate's setup is added,
       while a table's ``ce`` reaches the macro pin of ``cbs4`` with only
       +132 ps of slack at SS, so the table enables miss. The smallest gate
       (ICGx1) drives the 25 fF clock pin with 385 ps of slew at SS against
       the macro's limit of 227 ps, and the RAM lead of 55 ps is lost on the
       longest branches.
     - serious
     - Each gate is enabled by a register that holds the next cycle's
       ``ce``. The banks use ``bank_ce_q``, which is exact. The tables use a
       register in the fetch unit loaded with the next table write (D input
       of ``tbl_wr_en_q``), the next scorer read and the next fetch, a
       superset because the scorer read leaves out its bound compare. The
       lists use the next survivor write (D input of ``write_valid``) or the
       sorter's next read opening, a superset because the end flag of the
       list's read word is left out. The assertions
       ``a_table_clock_enabled`` and ``a_list_clock_enabled`` check that
       ``ce`` implies the enable. In the tree step each gate takes the place
       of its macro's pin buffer and is resized to ICGx5, which gives about
       53 ps of slew at TT and 84 ps at SS on the 25 fF pin, fed by a
       BUFx16f branch driver.
     - ``make macro-duty`` (clock duty against ``ce`` duty in
       test=workload, with ``macro-duty-bad``), the two assertions in the
       bench, the lead of each macro clock pin in the tree step, and the
       sign-off's slack and clock slew
     - in the workload (``make macro-duty``) the banks' clock duty equals
       their ``ce`` duty at 0.07%, the tables' at 40.16%, and the lists'
       gates are open in 4.42% of the cycles against 4.33%, the 128 extra
       cycles all from the end-flag superset. In run r19 setup is +19.7 ps
       at SS, the gate enables have more than 50 ps to spare, hold is
       +10.9 ps at FF and clock slew 41.5 ps at TT against 60 ps, and all
       36 slack items pass. Open: Gram banks 0, 1, 4 and 5 lead their
       drivers by only 12.9 to 22.6 ps at SS (-2.0 to 5.7 ps at FF),
       because the grade's shorter tree has no tap early enough near them;
       the other macros lead by 37.6 to 68.8 ps. The hold of those banks'
       inputs is met by hold buffers
   * - L2
     - The first estimate of the cells' power counted flip-flops that have
       no enable, among them the lanes' column, SNR and log2 stages, which
       load in every cycle in which the lanes run, and flip-flops already
       behind the 13 instantiated gates. Its cell goal was not derived from
       the design and could not be reached.
     - serious
     - The estimate counts only the flip-flops with an enable outside the
       port registers, about 3,067 (about 2.8 mW at ``cbs4``), and adds
       about 0.3 mW for the gates. The locked limits hold ``power_mw`` to at
       most 55 mW and ``cell_power_mw`` (``power_mw`` less
       ``macro_power_mw``) to at most 19.5 mW.
     - ``make power-split`` (``scripts/power_split.py``, in ``make
       reports``, with ``power-split-bad``), which gives the sign-off power
       by class for ``cbs4`` and the grade with the gated share of the
       flip-flops and the clock tree's power, and the sign-off's goals check
     - estimates, resting on the fake RAM abstracts. ``cbs4`` (release 1.4
       sign-off) draws 96.35 mW, cells 21.32 mW. Run r19 draws 49.54 mW
       against 55 mW, ``cell_power_mw`` 17.63 mW against 19.5 mW. Of it,
       macro clock pins 5.41 mW, macros fixed, other pins and leakage
       26.19 mW, monitor 0.30 mW, 12,506 flip-flops (6,684 gated) 8.24 mW,
       473 clock gates 0.21 mW, 785 clock buffers and branch drivers
       3.90 mW and other logic 5.28 mW, with 1,030 hold buffers at
       0.05 mW. The third layout of run r19 missed the cell goal with
       19.76 mW, from a tree of 1,243 buffers at a skew limit of 30 ps; the
       grade's limit is 40 ps. Closed
   * - L3
     - An inferred gate hung as a plain sink of the ungated tree delays its
       group's clock. The 16 ``job_snr_q`` registers start the ingress
       partial-sum path, which has +41.2 ps at SS at ``cbs4`` (run r12),
       and would fail behind such a gate, whose output would also exceed the
       clock slew limit at TT. The port skid registers have enables, and
       behind gates their clock would arrive late against the port skew
       limit of 44.45 ps and ``in_data`` hold at FF.
     - serious
     - The input and output skids and the monitor interface get no gate
       (``CBS_CLOCK_GATE_EXCEPT`` in the level setting). Synthesis infers
       ICGx1 gates for groups of 4 to 8 flip-flops, and the tree builder
       balances through every gate as through the instantiated ones. The
       least-slack classes (ingress partial sums, scorer core, ``rpt_ready``
       enable) were gated in the first trial and met, so no class kept its
       multiplexers.
     - ``make clock-gates`` (gates and flip-flops by unit, with
       ``clock-gates-bad``), the sign-off's clock and slack checks
     - 444 inferred gates over 3,132 flip-flops. In run r19 port skew in
       ``func`` is 11.6 ps at SS against 44.45 ps (12.6 ps in ``shift``
       against 250 ps), the ingress partial sums have +25.4 ps, the scorer
       core +19.7 ps and the ``rpt_ready`` skid +57.0 ps at SS, clock slew
       is 41.5 ps at TT and no hold buffer sits at a port. Closed

The review's lesser notes are covered as follows. CI runs the grade by its
own targets (``CBS_CI_TARGETS`` in the level setting): its lock, design and
bench checks, its flow through placement with the proof, the early
sign-off and the layout check, and the lock-step and macro duty runs with
their bad inputs. The grade's mutants and coverage run in ``make signoff``.
The floorplan rule gives the outline of ``cbs4``, 250.128 x 192.240 um, for
the grade's netlist of 48,356 cells, whose synthesized area with the macros
is 23,994 um2 against 24,345 um2 at ``cbs4``.
