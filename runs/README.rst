..
   ============================================================================
   README.rst : table of the layout runs and the IR feed points
   ============================================================================

==========================================
Ubeda-CBS runs
==========================================

1 Runs
======

Each run that decided something has a record in this folder. The table
below gives the last stage that each run reached and its figures there.
Setup slack is read at SS and hold slack at FF, with extracted wires where
the run was signed off. Overflow is that of the global route against the
derated track capacity, in tracks on gcell edges. DRC counts the sign-off deck's markers beyond a
stock block's, or the router's where no deck ran. Cell area is the
standard-cell area without fill, taps and macros.

=====  =========================  =========  ========  ========  ========  ==============  =========  ======  =========
Run    Netlist                    Stage      WNS (ps)  TNS (ps)  Hold      Overflow        Hold buf.  DRC     Cell area
=====  =========================  =========  ========  ========  ========  ==============  =========  ======  =========
r00    fc2b9a5, 4 lanes, 53,379   synthesis  n/a       n/a       n/a       n/a             n/a        n/a     7,402 (s)
r01    fc2b9a5, 4 lanes, 53,379   timing     +1.3      0         +9.3      2,626 on 2,589  4,584      2       9,985 (f)
r02    fc2b9a5, 4 lanes, 53,379   sign-off   +29.8     0         +6.8      2,876 on 2,831  n/a        20,321  9,474.7
r03    d60d46e, 3 lanes, 43,473   sign-off   +17.6     0         +9.9      6,484 on 5,260  n/a        1       8,200.8
r04    d60d46e, 3 lanes, 43,473   PASS       +24.9     0         +8.9      6,359 on 3,918  3,857      0       8,207.3
r05    d60d46e, 3 lanes, 43,473   sign-off   +9.1      0         +12.9     0               928 (g)    0       7,902.5
r06    d60d46e, 3 lanes, 43,473   sign-off   -6.7      -6.7      +11.8     0               n/a        0       7,901.4
r07    d60d46e, 3 lanes, 43,473   sign-off   +23.2     0         +10.1     0               n/a        0       7,913.5
r09    d60d46e, 3 lanes, 43,473   PASS       +24.0     0         +11.0     0               768        0       7,869.2
r10    d60d46e, 3 lanes, 43,473   PASS       +24.0     0         +11.0     0               768        0       7,869.2
r11    ddd2c8d, 4 lanes, 52,553   PASS       +17.9     0         +10.3     0 (h)           1,043      0       9,433.1
r12    ddd2c8d, 4 lanes, 52,553   PASS       +33.7     0         +10.5     0 (h)           939        0       9,401.4
r13    9092607, 4 lanes, 52,553   placement  +13.6     0         n/a       n/a             n/a        n/a     n/a
r14    afc0974, 4 lanes, 52,553   PASS       +19.2     0         +9.8      0 (h)           867        0       9,168.2
r15    4d00cbb, ECO of r12        PASS       +11.3     0         +10.5     n/a (e)         989        0       9,458.8
r16    950661d, spares, 51,916    PASS       +12.5     0         +11.2     0               1,121      0       9,616.4
r17    e204ce4, metal ECO of r16  PASS       +12.5     0         +11.2     n/a (m)         1,121      0       9,616.4
r18    ba6231e, ECO of r12        PASS       +9.6      0         +10.5     n/a (e)         1,000      0       n/a
r19    d8ec424, gates, 48,356     PASS       +19.7     0         +10.9     0 (h)           1,030      0       9,120.4
=====  =========================  =========  ========  ========  ========  ==============  =========  ======  =========

Run r08 passed sign-off but was not kept (runs/r09_closure.rst, Section
1). Cell areas marked (s) are from synthesis and (f) from the flow; hold
buffers marked (g) were counted at global route, the others on the final
database. Run r10 is the three-lane block rebuilt with the levelled flow,
byte for byte as released, run r11 the four-lane level ``cbs4``, and run
r12 ``cbs4`` again with a longer RAM clock lead from the clock tree on. Runs
r13 and r14 are the 1.25 GHz grade ``cbs4_fast``, timed at 800 ps: r13
stops after the SLVT setup repair at placement (-134.7 ps and a total of
-24.0 ns before it, with ideal clocks), and r14 takes it to sign-off. The
(h) marks one gcell edge a track over its derated capacity, with physical
tracks free, after the repairs at global route (runs/r11_cbs4_closure.rst,
Section 3). Run r15 is the rank restriction revision ``cbs4_rank_eco``, an
ECO on the database of run r12: (e) marks that only the 1,282 changed nets
were routed again, incrementally, with no router violation. Run r16 is the
spare-cell base ``cbs4_rank_spare`` and run r17 the metal-only revision
``cbs4_scale_eco`` on it: (m) marks that only 116 changed nets were routed,
on M2 to M5, with every cell of r16 in place, so its hold buffers and cell
area are those of r16. Run r18 is ``cbs4_rank_eco`` made again with the
load-aware clock-leaf choice. Run r19 is the low-power grade ``cbs4_lp``
with macro and register clock gates, its fourth layout.

The records are:

* ``r00_synthesis.rst``: first synthesis, cell counts and the lane count.
* ``r01_first_route.rst``: first routed layout, its port skew miss and the
  clock tree fix.
* ``r02_first_signoff.rst``: first whole sign-off, its IR drop, GDS and grid
  faults and their fixes.
* ``r03_three_lanes.rst``: the three-lane block through the whole sign-off.
* ``r04_grid_halo.rst``: the RAM grid's halo, which removed the last DRC
  marker.
* ``r05_floorplan_hold.rst``: the global route overflow and the hold
  buffers, each traced to its cause and fixed, with the congestion map of
  run r04 (``r04_congestion.png``).
* ``r06_eco_stage.rst``: the ECO stage, and the scan re-stitch fault that
  changed eight registers.
* ``r07_port_buffers.rst``: the RAM clock model, the port register branch
  that was not kept, and the port buffer that repair removed.
* ``r09_closure.rst``: the closing run, signed off, with the worst paths,
  the clock levels and the hold buffers by class.
* ``mutants_26_99.rst``: the proofs of the two surviving mutants.
* ``mutants_cbs4.rst``: the survivors of the four-lane draw, the run that
  catches mutant 1 and the proofs of mutants 27 and 92.
* ``release_1.0.rst``: the clean-clone sign-off of release 1.0.
* ``release_1.1.rst``: the clean-clone sign-off of release 1.1, both
  levels.
* ``release_1.2.rst``: the clean-clone sign-off of release 1.2, three
  levels.
* ``r10_levels.rst``: the two levels, the three-lane netlist and layout
  kept as released, and the first synthesis of ``cbs4``.
* ``r11_cbs4_closure.rst``: the four-lane level from the floorplan to
  sign-off, with the Gram read bus, the global route and its usage map
  (``cbs4_global_route.png``, and ``cbs_global_route.png`` for the
  three-lane block), hold buffers by class, the ECO stage per mode, the
  worst paths and the views.
* ``r12_ram_lead.rst``: the closing run of ``cbs4``, with the RAM clock lead
  raised to 55 ps, the hold buffers by class, the own checks, the ECO stage,
  the worst paths and the views, and both levels rebuilt from an empty build
  folder.
* ``r13_trial_placement.rst``: the first placement of ``cbs4_fast`` at
  800 ps, its failing endpoints by class and port paths before and after
  the SLVT setup repair.
* ``r14_grade_closure.rst``: ``cbs4_fast`` from placement to sign-off, the
  port buffer sizing, hold buffers by class against ``cbs4``, and the worst
  paths by class at sign-off.
* ``r15_rank_eco.rst``: the rank restriction ECO on ``cbs4``, the changed
  endpoints, the three ways of taking start cells, the frozen figures, and
  setup, hold buffers and own checks before and after.
* ``r16_rank_spare.rst``: the spare-cell base, its clusters, spare checks
  and sign-off figures.
* ``r17_scale_eco.rst``: the metal-only scale check on the base, the spares
  taken, the trimmed nets, the frozen figures, the layer XOR and the
  patched registers' slack before and after.
* ``r18_rank_rebuild.rst``: the rank revision rebuilt after the clock-leaf
  fix, the traced partial-sum path and the figures before and after.
* ``r19_low_power.rst``: the low-power grade, its four layouts, the cells'
  power goal missed and met again, the power split against ``cbs4`` and
  the slack by class.

``signoff.csv`` holds the figures that the sign-off command recorded.

2 Sign-off verdicts
===================

The verdict of each whole sign-off run is given below.

=====  ======================================================================
Run    Verdict
=====  ======================================================================
r02    FAIL: ir (6.69%), drc (SLVT cells misplaced in the GDS), lvs, rtl
       (netlist older than the checkout), record (no --record)
r03    FAIL: drc, one V5.M5.EN.1 marker on a 24 nm supply strap; 27 checks
       pass
r04    FAIL: drc, only because the pending row of run r03's marker matched
       nothing; 27 checks pass. With the row removed, the next whole run on
       the same layout gave SIGNOFF PASS (29 checks)
r04    Rebuilt from a clean clone of commit 696f5a3 by ``make signoff``:
       SIGNOFF PASS (29 checks), the same figures as recorded, and every
       own check passed (scan 16 chains, spread 3.21 ps, monitor IR 0.40%)
r05    FAIL: equiv, rtl, gatesim, power, ir (eight lane registers changed
       by the scan re-stitch), electrical (rpt_ready without a buffer),
       record; 22 checks pass
r06    FAIL: the same faults, and slack (scan_out[2] by 6.7 ps in func);
       21 checks pass
r07    FAIL: electrical (rpt_ready's buffer removed by repair), record
       (figures of run r04); 27 checks pass
r08    SIGNOFF PASS (28 checks, record written); not kept, because of the
       buffer at the clock root and one track of global route overflow
r09    SIGNOFF PASS (28 checks, record written)
v1.0   Rebuilt from a clean clone of commit 031e765 by ``make signoff``:
       SIGNOFF PASS (29 checks), the figures of run r09, every own check
       passed, views read back
r10    SIGNOFF PASS (29 checks, record 18 of 18), on the levelled flow
r11    FAIL: slack (scan_out[1] by 83.7 ps in func, before the ECO stage
       read each mode's constraints); 27 checks pass. After the ECO stage:
       SIGNOFF PASS (28 checks, record written)
r12    SIGNOFF PASS (29 checks, record written, then 19 of 19 held in a
       rebuild from an empty build folder)
v1.1   Rebuilt from a clean clone of commit ab3b7a7 by ``make signoff``:
       SIGNOFF PASS at cbs (29 checks, record 18 of 18) and cbs4 (29
       checks, record 19 of 19), every own check passed, views read back
r14    SIGNOFF PASS (28 checks, record written), after a first run whose
       only failure was the record without rows for the new level
v1.2   Rebuilt from a clean clone of commit 2e1593d by ``make signoff``:
       SIGNOFF PASS at cbs (29 checks, record 18 of 18), cbs4 (29, 19 of 19)
       and cbs4_fast (29, 19 of 19), every own check passed, views read
       back; cbs4's sign-off and both four-lane scan checks run again in
       the same clone (runs/release_1.2.rst)
r15    FAIL twice, equivalence and gate-level simulation at 23 registers
       (start gates taken by name, then by unproved random-state value);
       with proved matches SIGNOFF PASS (29 checks, frozen applied, record
       written)
v1.3   Clean clone by ``make signoff``: SIGNOFF PASS at cbs (29, record 18
       of 18), cbs4 (29, 19 of 19) and cbs4_fast (29, 19 of 19); the
       revision stopped on an undecided endpoint list, and after commit
       eb9c048 ran in the same clone: SIGNOFF PASS (30, record 20 of 20);
       every own check passed, views read back (runs/release_1.3.rst)
r16    SIGNOFF PASS (28 checks, record written); the same layout in the
       release 1.4 run, every own check passed, views read back
r17    SIGNOFF FAIL on ``frozen`` alone (43 V1 vias counted as M1 changes)
       and on the record without rows; with the vias excepted by net,
       SIGNOFF PASS (29 checks, frozen applied, record written)
v1.5   One clean clone of 8fc812a by ``make signoff``: SIGNOFF PASS at all
       seven levels with the lock check applied and the record holding
       every figure; every own check passed, views read back
       (runs/release_1.5.rst)
r19    first layout SIGNOFF FAIL on the record alone (no rows); third
       layout SIGNOFF FAIL on ``goals`` (``cell_power_mw`` 19.759, at most
       19.5); fourth layout SIGNOFF PASS (28 checks, record written), every
       own check passed, views read back
=====  ======================================================================

3 IR feed points
================

The block is fed from the chip's bumps, through the chip's mesh, onto its M9
straps. The chip's bump map is not fixed yet, so the analysis assumes a
staggered array in which each rail has a bump every 50 um in x and in y, and
the VSS bumps are offset from the VDD bumps by 25 um in both directions. A
bump pad is 16 um across. Each M9 strap of a rail that passes under one of
its pads is fed every 4 um along its centre line, inside the pad. A single
point a bump would overstate the drop, because the thin M9 (0.4 ohm a
square) spreads the current from the whole pad. Feeding every M9 strap along
its length would understate it, because the chip's own drop between the
bumps would then count as zero.

The bump centres are listed below in um from the block's southwest corner,
for the 238.896 x 183.600 um outline of ``cbs`` and the 250.128 x 192.240 um
outline of ``cbs4``, which lays the same array over its larger die.
``flow/ir_sources.py`` writes the feed points from the final DEF into
``signoff/cbs.toml`` and ``signoff/cbs4.toml``.

=====  ======================  ==========================  =====  ============
Rail   x                       y                           Bumps  Feed points
=====  ======================  ==========================  =====  ============
VDD    12.5 + 50 i, i = 0..4   21.12 + 50 j, j = 0..3      20     180
VSS    37.5 + 50 i, i = 0..4   46.12 + 50 j, j = 0..2      15     120
=====  ======================  ==========================  =====  ============

At ``cbs4`` the same bumps give 180 VDD and 135 VSS feed points, since the
wider die puts more VSS straps under the east pads.

The analysis runs at SS (0.63 V, 100 C), the corner of the targets, in mode
``func`` with the testbench's workload. The 3% limit per rail counts from
these points. The chip's drop to the bumps and along its mesh adds to it.
