..
   ============================================================================
   r10_levels.rst : second level cbs4, and cbs kept as released
   ============================================================================

==============================================
Run r10: the four-lane level and release 1.0
==============================================

1 Levels
========

The project now builds two levels from one set of sources. The level
``cbs`` is the three-lane block of release 1.0 (commit 031e765). The level
``cbs4`` is the same design at ``LANES`` = 4, held by the configuration
wrapper ``rtl/cbs4_top.sv`` as instance ``u_cbs`` with the same ports, so
that its flat instance names carry the prefix ``u_cbs.`` and its views the
cell name ``cbs4_top``. Each level's setting is one file, given in the table
below, which the Makefile reads for ``LEVEL`` and exports to every script.

===============  ==========================  ==============================
Setting          cbs                         cbs4
===============  ==========================  ==============================
Top module       ``cbs_top``                 ``cbs4_top``
Instance prefix  none                        ``u_cbs.``
Lanes            3                           4
Outline          238.896 x 183.600 um        250.128 x 192.240 um
Build folder     ``build/cbs``               ``build/cbs4``
Configuration    ``signoff/cbs.toml``        ``signoff/cbs4.toml``
Design           ``design.json``             ``designs/cbs4.json``
===============  ==========================  ==============================

No RTL file of the three-lane block was edited. The flow scripts that find
objects by name take the prefix and the lane count from the setting, the
floorplan takes its outline only from the setting, and an unset value stops
the script that reads it. The monitor's pins in ``constraints/cbs_common.sdc``
are matched with a leading wildcard: the first synthesis of ``cbs4`` had
dropped both monitor exceptions, because the pattern without the prefix
named nothing there (SDC-002).

2 The three-lane block is unchanged
===================================

Commit 031e765's sources, synthesized in a folder of their own with ``make
release-netlist-rebuild``, give the netlist that the levelled project gives
at ``cbs``, byte for byte::

   548ca818d3f6c9f643c5c2a98d21dcfdf9a276b3baee71c2df206ecf4c8e0d9a  build/release_1.0/src/build/cbs/synth/cbs_top.v
   548ca818d3f6c9f643c5c2a98d21dcfdf9a276b3baee71c2df206ecf4c8e0d9a  build/cbs/synth/cbs_top.v

``make release-netlist``, which CI runs at ``cbs``, holds the netlist to that
sha256, and ``make release-netlist-bad`` shows it rejecting a netlist with
one line added.

The whole layout of ``cbs`` was then rebuilt with the levelled flow (commit
d2dc70f) and signed off with ``make LEVEL=cbs signoff-full``. The final
netlist and DEF are byte for byte those of release 1.0 (sha256 3c0166a0 and
c486873b), and KLayout's layout comparison finds the two GDS files identical
(their bytes differ only in the library header's date). The sign-off run
ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +23.96 ps in ``func`` at SS, hold +11.02 ps at FF, cell area
7,869.2 um2 and 82.8 mW, the figures of run r09.

3 First synthesis of cbs4
=========================

``make LEVEL=cbs4 synth`` gave 52,553 cells with 12,497 registers and 17
macro instances (eight Gram banks, four hypothesis tables, four survivor
lists and the monitor), 24,345.4 um2 with the macros. Both counts equal the
plan's figures from the four-lane synthesis of commit e748a08. The counts by
unit come from ``make LEVEL=cbs4 synth-units``, a build that keeps the units
as modules and so merges less across them (53,985 cells in all):

==================  ===============  ==================
Unit                Cells            Area (um2)
==================  ===============  ==================
Lane, each copy     7,435 to 7,565   2,199.0 to 2,207.1
Gram store          3,130            12,592.5
Scorer              12,616           1,737.8
Ingress             4,127            596.4
Sorter              2,514            356.4
Report              1,391            214.0
Monitor interface   152              24.5
Top glue            30               82.4
==================  ===============  ==================

The lanes' and the Gram store's areas include their macros. The floorplan
log of the first ``cbs4`` floorplan reads::

   Outline fixed by the level setting: W 250.128 um, H 192.240 um (W/H 1.301)
   Outline rule: W 250.128 um, H 192.240 um
   Outline cells 8909.3 um2, macros 16742.2 um2, utilization 53.3%

so the rule gives the outline of the setting. The cell area counts every
flip-flop at its scan twin's area.
