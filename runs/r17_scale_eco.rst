..
   ============================================================================
   r17_scale_eco.rst : metal-only scale-check ECO on the spare-cell base
   ============================================================================

===========================================================
Run r17: cbs4_scale_eco made in metal and signed off
===========================================================

1 Run
=====

Run r17 made the revision ``cbs4_scale_eco`` (specification Section 16.5)
as a metal-only ECO on the final database of ``cbs4_rank_spare`` from run
r16 (final DEF sha256 36d85c9c). The scale patches of eco/scale_check/
were applied after the rank patches, and the copy was synthesized with the
settings of ``cbs4`` (netlist 4139d6b4). The ECO took the flow of commit
e204ce4 at eight threads, ``make LEVEL=cbs4_scale_eco final``. The
sign-off with ``signoff/cbs4_scale_eco.toml`` at commit 8119276 passed 29
checks with ``frozen`` applied, and the run with ``--record`` wrote the
level's rows (commit 9540f11)::

   PASS  frozen       16 of 16 items passed
         note: layer/M1: frozen.except allows 43 changes
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS cbs4_scale_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEF is 60ebb829. The netlist of that run (47e77778) held the
taps, fill and decap cells, on which the project's scan check stopped, so
the patch step now writes it without them, as the base's final netlist
(dbbb76ec, commit 7e88a8a). The release 1.4 run made the same final DEF with
that netlist and gave SIGNOFF PASS with 29 checks, record included, and
every own check passing.

2 Patch on spares
=================

The cut patch of the trial (Section 16.5) was made on the base's database.
Each of its 40 gates took the nearest free spare of its kind, longest path
first. No cell was added, removed, moved or resized, and the fill stayed.

==========  ======  =====  ===========================
Kind        Used    Free   Spares in the base
==========  ======  =====  ===========================
NAND3       18      142    160
NAND2       8       180    188
NOR3        8       119    127
NOR2        2       186    188
AOI22       2       125    127
INV         2       186    188
Others      0       569    569
Total       40      1,507  1,547 (and 94 tie cells)
==========  ======  =====  ===========================

The patch changed the pins of 119 nets, 72 existing and 47 new, against
the estimate of 130 (112 patch nets and 18 tie nets) behind the goal of at
most 150. The counts come from scripts/spare_list.py on both final DEFs.

3 Routing
=========

The first ECO run stopped before routing: three existing nets that only
lost a pin (_015295_, _015296_ and _015298_) have wiring on M6 and M7, and
routing them again on M2 to M5 would have changed held layers. The fix
(commit e204ce4, ``scripts/def_trim.py``) keeps such a net's wiring, moves
the V1 via of each lost pin to the pin's new net, and cuts the branch back
on the open layers to the rest of the net. A first version that cut every
dead end, tie nets included, left 133 spacing violations on M2 between the
trimmed tie nets and the moved vias, so only nets with wiring on held
layers are trimmed and all others are routed whole.

The router then took the 116 other changed nets on M2 to M5 with every
other net held as special wiring. The first pass left 11 violations, and
the 10 nets named in them were routed again with their pin vias near the
violations free, which cleared them in 49 s in all::

   Metal route: 11 violations; 10 nets routed again with pin vias near them free
   Metal route: V1 vias: 636 in the old wiring, 624 kept, 51 new, 12 gone
   Metal route: 116 nets routed on M2-M5 in 48.831 s
   PASS 166836 cells and every held layer as in build/cbs4_rank_spare/final/cbs4_top.def; 119 changed nets routed again

4 Frozen figures and layers
===========================

The frozen check compared the final layout with the base's final DEF.

================  ======  =========
Figure            Goal    Run r17
================  ======  =========
cells_added       0       0
cells_removed     0       0
cells_moved       0       0
cells_resized     0       0
nets_rerouted     150     119
================  ======  =========

The GDS of the base and of the revision were compared by XOR of the merged
layers (``make LEVEL=cbs4_scale_eco gds-xor``). Every held layer is equal,
and only the open layers differ.

======  ====================  ======  ====================
Layer   XOR area (um2)        Layer   XOR area (um2)
======  ====================  ======  ====================
M1      0                     V1      0.0204
M6      0                     M2      2.468
M7      0                     V2      0.254
M8      0                     M3      3.582
M9      0                     V3      0.245
V5-V8   0                     M4      22.72
                              V4      0.429
                              M5      24.94
======  ====================  ======  ====================

The sign-off's layer comparison counts each V1 via by its M1 enclosure. It
found M1 changes on 43 nets: new vias on the outputs of the taken spares (which
have no via in the base), and vias that the router placed again on the
same pins of ``spare_035_low``, three ``scale_zero`` nets, ``_048941_`` and
``_015297_``. Each enclosure lies inside its pin's own M1
(``scripts/held_layers.py``), and the XOR above shows the M1 mask
unchanged. The 43 nets are listed in the configuration's except list,
written by ``make LEVEL=cbs4_scale_eco eco-frozen``, with that reason.
Before this run, a scratch case had counted 17 such changes with every pin
via left to the router; keeping the base's pin vias fixed cut the moved
vias to those near violations, but the spares' outputs must take new vias.

5 Timing
========

The block's worst paths are those of the base, so the sign-off's slack is
unchanged: setup +12.5 ps in ``func`` at SS and hold +11.2 ps at FF. The
table below gives the worst slack into the registers whose next state the
patch changes (``make LEVEL=cbs4_scale_eco scale-slack``, hand-off netlists
and the sign-off extraction of each level).

==============================  ========  ========  ========  ========
Registers                       Setup SS  Setup SS  Hold FF   Hold FF
                                r16       r17       r16       r17
==============================  ========  ========  ========  ========
Error valid and code (5)        +164.1    +131.4    +56.6     +60.2
Job queue (258 D pins)          +186.0    +109.9    +34.3     +34.3
Commit state (16 D pins)        +211.9    +100.8    +36.5     +36.6
==============================  ========  ========  ========  ========

The patch's estimate on the placed base, with placement parasitics, was
+72.5, +87.6 and +48.9 ps. No repair was needed.

6 Not run or open
=================

* The figures through the fake RAMs and the IR drop are estimates, as for
  every level.
* The mutant draws of the scale patch are recorded in
  runs/mutants_scale_eco.rst.
* A base with V1 stubs on the spares' outputs, which would leave the new
  output vias out of the count, was not built.
