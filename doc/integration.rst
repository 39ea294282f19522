=======================================
Ubeda-CBS integration notes
=======================================

1 Block
-------

Ubeda-CBS is the CSI codebook search engine of the handset modem, delivered as
one hard block in ASAP7 for a 1.125 GHz clock. Two configurations are signed
off: the three-lane block ``cbs_top`` (level ``cbs``), which Sections 1 to 12
describe, and the four-lane block ``cbs4_top`` (level ``cbs4``), whose
differences Section 13 gives. Section 14 adds a 1.25 GHz grade of the
four-lane block, ``cbs4_fast_top`` (level ``cbs4_fast``). The chip uses one of
them. It serves up to four component carriers, and the modem carries one such
block. The block is implemented and signed off flat, with three screening
lanes, 14 fake RAM macros and the timing-margin monitor ``margin_monitor``
(instance ``u_margin_monitor``). Its function is given in the specification
and its ports in the interface specification.

The frozen netlist, synthesized from the RTL of commit e748a08, was placed,
routed, passed through the ECO stage and taken to GDS in run r09, with the
flow of commit eb7513b. The whole sign-off of run r09 gave SIGNOFF PASS, with
28 checks passed and six that did not apply. Every figure in these notes is
from the layout of run r09 and names it. Figures that rest on the fake RAM
abstracts, whose timing views are typical only, are marked as estimates
(Section 11).

2 Views handed over
-------------------

``make views`` writes every view below into ``build/cbs/handoff`` from the
signed-off database: the final DEF, GDS and netlist that the sign-off run
read, and that run's own extraction (``build/signoff/cbs/parasitics``). It
needs a finished ``make signoff-full`` and stops with a message when the
extraction is missing. None of the views is kept in the repository. Each
timing view is written in a session of its own. The constraints of each mode
are written with the three corners and their extraction loaded, and the
timing model of each corner with that corner alone.

The views of run r09 are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - File
     - Content
     - Modes and corners
   * - ``cbs_top.gds``
     - Routed block layout, a copy of the signed-off GDS. The fake RAMs and
       the monitor are cell references without layout (Section 2.1).
     - one
   * - ``cbs_top.lef``
     - Block abstract, 238.896 x 183.600 um. Signal pins on M4 (west and east
       edges) and M5 (south and north edges). VDD and VSS pins are the M9
       straps, 27 and 28 of them, each across the full height. M1 to M7 are
       blocked over the whole block, M8 only at the block's own straps and
       over the monitor (47 rectangles, 37.4% of the block), and M9 is open
       between the pins.
     - one
   * - ``cbs_top_ss.lib``, ``cbs_top_tt.lib``, ``cbs_top_ff.lib``
     - Block timing model of mode ``func``, written from the sign-off
       extraction of its corner and from the constraints of mode ``func``
       without driving cells. Each holds 254 ports, with 149 setup and 132
       hold arcs at the constrained inputs, 98 clock-to-output arcs, and the
       period and pulse width of ``clk``.
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
   * - ``cbs_top.v``
     - Routed netlist with the scan chains stitched, the one that LVS and
       sign-off timing read.
     - one
   * - ``cbs_top_ss.spef``, ``cbs_top_tt.spef``, ``cbs_top_ff.spef``
     - Copies of the sign-off extraction. ASAP7 has one set of extraction
       rules, so the three files hold the same extraction.
     - SS, TT, FF
   * - ``cbs_top_func.sdc``, ``cbs_top_shift.sdc``
     - Constraints of each mode as sign-off read them, self-contained. Every
       port budget counts from a named reference register and holds its value
       in ps (428 port delays in ``func``, 64 in ``shift``). No file is
       sourced.
     - ``func`` (889 ps), ``shift`` (5.0 ns)
   * - ``margin_monitor.lef``, ``margin_monitor_{ss,tt,ff}.lib``,
       ``margin_monitor.v``, ``margin_monitor_stim_pkg.sv``
     - Monitor views written in this project (Section 2.2), copied beside the
       block's views.
     - SS, TT, FF

2.1 Cell references in the GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS of run r09 contains the layout of every standard cell, 256 cells in
all, and its top cell measures 238.896 x 183.666 um. The macros listed below
are placed as references to empty cells, which the chip must fill with their
own layouts before streaming out. The read-back found every reference without
layout and as many placements as the netlist has instances.

====================  =====  ============================================  =====================================
Cell                  Count  Instances                                     Layout comes from
====================  =====  ============================================  =====================================
``fakeram7_64x256``   8      ``u_gram_store.gen_bank[0..7].u_bank.u_ram``  SRAM macro of the chip's memory set,
                                                                           matching the ASAP7 platform's abstract
``fakeram_256x64``    3      ``gen_lane[0..2].u_lane.u_table.u_ram``       as above
``fakeram7_256x32``   3      ``gen_lane[0..2].u_lane.u_list.u_ram``        as above
``margin_monitor``    1      ``u_margin_monitor``                          the power-management team's layout
====================  =====  ============================================  =====================================

The fake RAMs are abstracts of the ASAP7 platform of OpenROAD-flow-scripts,
which ships their LEF and a typical Liberty view but no layout. Every figure
that rests on them is an estimate.

2.2 Monitor views
~~~~~~~~~~~~~~~~~

The monitor views are written from the power-management team's description
of the monitor in the block's requirements. It describes a 10 x 8 um black
box with a 4 um keep-out that holds no standard cells and no signal routing
below M5. The monitor runs from its own ring oscillator, so its 12-bit count
arrives Gray-coded with a toggle strobe, asynchronous to the core clock. Its
enable and trim inputs come from core-clock registers, its supply drops
straight from the M8/M9 grid, and IR analysis takes 0.3 mW for it.

The views add what the description does not fix, as the specification gives
it in Section 7.1: the inputs ``enable`` and ``trim[7:0]``, the outputs
``code[11:0]`` and ``strobe``, signal pins on M5 at the macro's south edge,
supply pins on M8 and obstructions on M1 to M7. These are the project's
assumptions until the monitor's owners confirm them. The views leave out the
items below, which the chip must take from the monitor's own deliverables.

* No layout and no transistor netlist, so the block's GDS holds an empty cell
  and LVS treats the monitor as a black box.
* No delay-line behaviour and no timing beyond the port constraints. Code and
  strobe are asynchronous to ``clk`` and carry no arc, and ``enable`` and
  ``trim`` have no setup or hold check. The output driver named in the
  Liberty comments (2 kohm at SS, 1.4 at TT, 1.1 at FF) is not in any table,
  so the timer gives the macro's outputs no drive and checks only the
  23.04 fF load limit and the input capacitance (0.60 fF).
* A fixed power. Leakage is set to 1 nW, and IR analysis takes the 0.3 mW of
  the sign-off limits instead.
* No antenna values on the LEF pins.
* The behavioral model samples every 4000 ps plus 50 ps per trim step, with
  the code settled 500 ps before the strobe toggles. Its first sample, with
  count 0, comes one period after the enable rises, and each later sample
  adds one. These are model values for simulation, not characterized
  figures, and the count does not depend on supply or temperature.
  ``margin_monitor_stim_pkg.sv`` holds the testbench's controls of the model
  and must be compiled with it.

2.3 Read-back
~~~~~~~~~~~~~

``make views`` passes only when the views are read back and agree with the
sign-off run (``make views-check`` repeats this on a finished hand-off
folder). The abstract and the three models are read in one OpenROAD session.
The netlist is timed in OpenSTA with each SDC and each SPEF, one session for
each mode and corner. The worst slacks of the read-back of run r09 are listed
below, against its sign-off. They must agree within 2% of the period
(17.8 ps).

=====  ======  ==========  ===================  =========  ==================
Mode   Corner  Setup (ps)  Setup, sign-off      Hold (ps)  Hold, sign-off
=====  ======  ==========  ===================  =========  ==================
func   SS      23.96       23.96                32.00      32.00
func   TT      77.42       77.42                19.87      19.87
func   FF      79.94       79.94                11.01      11.02
shift  SS      71.44       71.44                32.00      32.00
shift  TT      77.42       77.42                19.87      19.87
shift  FF      79.94       79.94                11.01      11.02
=====  ======  ==========  ===================  =========  ==================

The budgets of the constraints count from the clock arrival at a reference
register, the port register nearest the mean arrival (333.3 ps at SS,
235.8 ps at TT and 180.8 ps at FF in the sign-off, with driving cells).
Without driving cells, as the models are timed, its clock arrives 272.2 to
320.6 ps (early to late) at SS, 195.4 to 229.7 ps at TT and 152.3 to
178.1 ps at FF. The models count from the clock pin, so a chip that meets a
budget B at an input gives the block T - U - B - L - S of setup slack, where
T is the period, U the 25 ps setup uncertainty, L the reference register's
late clock arrival and S the model's setup arc. For an output it gets
T - U - B + L - D, where D is the model's clock-to-output delay under the
constraints' 5% late derate. The check computes these slacks from the models
for every budgeted port and compares them with the netlist's own port slacks,
timed without driving cells as the models were written. The table below gives
the worst check of each port group at SS in run r09.

==============  ======  ==========  ================  ==============  ==============
Ports           Budget  Check       Model arc         Slack, model    Slack, netlist
==============  ======  ==========  ================  ==============  ==============
``in_data``     356 ps  hold        260.0 ps          4.2 ps          4.7 ps
``in_first``    356 ps  hold        246.1 ps          18.2 ps         18.8 ps
``in_last``     356 ps  hold        238.6 ps          25.6 ps         26.1 ps
``in_valid``    356 ps  hold        231.3 ps          32.9 ps         33.1 ps
``in_ready``    356 ps  setup       609.7 ps          188.4 ps        188.8 ps
``rpt_ready``   489 ps  hold        208.0 ps          56.3 ps         56.1 ps
``rpt_valid``   489 ps  hold        409.6 ps          108.9 ps        109.4 ps
``rpt_data``    489 ps  hold        413.8 ps          112.8 ps        113.0 ps
``mon_data``    400 ps  setup       615.2 ps          138.6 ps        139.0 ps
==============  ======  ==========  ================  ==============  ==============

Setup arcs are pessimistic against the netlist by up to 5.4 ps and
clock-to-output arcs agree within 0.8 ps at every corner. The input hold arcs
are pessimistic by up to 16.4 ps at SS (``in_data``), 11.5 ps at TT and
8.0 ps at FF, and no arc is optimistic by more than 0.1 ps. The check allows
the models 2 ps of optimism and 20 ps of pessimism against the netlist.

Note that ``in_data`` has almost no hold margin when it is driven with no
delay. Timed without a driving cell, ``in_data[45]`` has a hold slack of
+0.2 ps at TT and -1.6 ps at FF in the netlist (-0.7 and -2.0 ps by the
model). With the ``BUFx2_ASAP7_75t_R`` driver of the constraints, sign-off
met hold at every port. The chip must therefore give ``in_data`` at least
2 ps of minimum external delay at FF, which its launching register's
clock-to-output delay normally provides, or drive it through a cell no faster
than that buffer.

2.4 Notes on timing the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Mode ``shift`` holds ``scan_en`` at 1, and with the stock ASAP7 libraries
  OpenSTA passes no clock through an ICG whose SE input is held at 1. The
  registers behind clock gates are then untimed. Sign-off and the read-back
  take the ``when`` condition off the ICG's clock arcs, and an integrator who
  times mode ``shift`` must do the same. In run r09 the reference register of
  both SDC files (``gen_lane[2].u_lane.u_column.s3_rotated[84]``) is reached
  through buffers alone, so the port budgets keep their reference either way.
* The driving cells of the SDC name ``BUFx2_ASAP7_75t_R`` without a library,
  so each corner finds its own. The supply ports, which the netlist does not
  have, carry no load.
* The model's delay arcs are written without the 5% derates, and the chip's
  own derates must be applied to them. Its setup and hold arcs already hold
  the block's derates, and the clock uncertainty is not in them.
* The model leaves out the exceptions with ``-to`` (the ``scan_out`` bound of
  mode ``func``), so the ``scan_out`` arcs are tighter than the constraints.

3 Outline and placement
-----------------------

The block is a rectangle of 238.896 x 183.600 um (43,861.3 um2) with its
origin at the southwest corner. It must be placed in orientation N (R0),
because any other orientation moves the monitor away from its position on the
sensor grid (Section 5). The figures of the outline are listed below.

==================================  ====================================
Figure                              Run r09
==================================  ====================================
Outline                             238.896 x 183.600 um, H = 85 x 2.16 um
Origin                              southwest corner, (0, 0)
Orientation                         N only
Signal layers                       M1 to M7
Supply layers                       M8 and M9, power only
Obstructions in the abstract        M1 to M7 over the whole outline,
                                    M8 at the block's straps and the
                                    monitor, none on M9
Placed cells, with hold buffers     47,925
Utilization at sign-off             54.0% (estimate)
==================================  ====================================

The abstract of run r09 obstructs M1 to M7 over the whole block, so the chip
routes no signal across it. Its obstruction rectangles reach 0.023 um beyond
the north and south edges, and the M9 straps 0.009 um beyond them, which the
chip's spacing to the block must allow for. The pin centres lie on the
block's M4 and M5 tracks, at 0.012 um plus a multiple of 0.048 um from the
origin. An origin on the 0.048 um grid therefore keeps every pin on the
chip's M4 and M5 tracks, provided the chip's tracks have the same offset.

The placement of run r09 is shown below, with the standard cells coloured by
unit and the macros labelled. It is made by ``make picture``.

.. image:: cbs_layout.png
   :alt: placement of cbs_top with the cells coloured by unit

4 Pins
------

Every signal pin is a 0.084 um stub on the block's edge, on M4 at the west
and east edges and on M5 at the south and north edges. The tables below are
generated from the final DEF by ``scripts/pin_table.py`` (``make
pin-table``, or ``make LEVEL=cbs4 pin-table`` for doc/pins_cbs4.rst) and list
every pin with its layer and the centre of its shape. The generated
coordinates were compared with the abstract of run r09 and agree for all 249
signal pins.

.. include:: pins.rst

5 Monitor
---------

The chip's sensor grid fixes the monitor's centre at 35% of the block's width
and 60% of its height from the southwest corner, which is (83.614, 110.160)
um. The macro's origin is rounded to the 0.048 um track grid in x and to a
0.27 um row in y, so its centre lies 0.010 um east and 0.050 um south of that
point. With the block's origin at (X, Y) in chip coordinates and the block in
orientation N, the monitor and its keep-out lie at the positions listed below
(final DEF of run r09).

==================================  ====================================  ==================================================
Item                                In the block (um)                     In the chip (um)
==================================  ====================================  ==================================================
Sensor grid point                   (83.614, 110.160)                     (X + 83.614, Y + 110.160)
Macro origin, orientation N         (78.624, 106.110)                     (X + 78.624, Y + 106.110)
Macro                               78.624 to 88.624, 106.110 to 114.110  X + 78.624 to X + 88.624, Y + 106.110 to Y + 114.110
Macro centre                        (83.624, 110.110)                     (X + 83.624, Y + 110.110)
Keep-out, 4 um around the macro     74.624 to 92.624, 102.110 to 118.110  X + 74.624 to X + 92.624, Y + 102.110 to Y + 118.110
==================================  ====================================  ==================================================

The keep-out holds no standard cells, and no signal routing below M5. Inside
the block it is a hard placement blockage with routing obstructions on M1 to
M4, and the final DEF of run r09 has no signal wire or via on M1 to M4 inside
it. The chip must route nothing below M5 over the keep-out. The block's
abstract of run r09 obstructs the whole block on M1 to M7, which covers this.

The monitor's signal pins are on M5 at the macro's south edge. Its supply
pins are two M8 bars across the macro, VSS at y = 107.310 to 108.910 um and
VDD at y = 111.310 to 112.910 um in the block. The VDD bar is fed by one M8
to M9 via array from the block's M9 strap above it, at (83.080, 112.110).
The VSS bar is fed at (87.400, 108.110), and by a narrower array at
(79.092, 108.110) where the strap at x = 78.760 um overlaps the macro's west
edge. The block's own M8 straps stop short of the macro, so the monitor takes
its supply straight from the M9 mesh (Section 6).

6 Power
-------

6.1 Grid
~~~~~~~~

The block has one supply pair, VDD and VSS. M8 and M9 carry only power and
form a mesh over the whole block. The block's supply pins are its M9 straps,
listed with the signal pins in Section 4. The mesh of run r09 is listed
below, read from the final DEF and the abstract.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 8 22 22 20

   * - Layer
     - Direction
     - Width
     - Pitch
     - VSS centres
     - VDD centres
     - Extent
   * - M9
     - vertical
     - 1.600
     - 8.640
     - x = 1.000 + 8.64 k, 28 straps
     - x = 5.320 + 8.64 k, 27 straps
     - full height
   * - M8
     - horizontal
     - 1.600
     - 8.640
     - y = 1.000 + 8.64 k, 22 straps
     - y = 5.320 + 8.64 k, 21 straps
     - full width, open around the monitor

The M8 straps that would touch the monitor's supply pins are cut around it,
VDD at y = 109.000 um between x = 75.712 and 90.920 um, and VSS at y =
104.680 and 113.320 um between x = 71.392 and 95.240 um. M8 and M9 are joined
at every crossing. Below them, M7 and M6 straps over the cells and the fake
RAMs, M5 straps and the M1 and M2 rails carry the supply down to the cells,
and an M5 grid over each fake RAM reaches its M4 supply pins (specification,
Section 11.1). The IR analysis fed the block only on its M9 straps, so the
chip must connect there.

6.2 IR drop budget
~~~~~~~~~~~~~~~~~~

The block's limit is 3% of the supply on each rail, counted from the feed
points on its M9 straps, and 2% at the monitor's pins. The chip's drop from
its bumps, through its mesh, to those feed points adds to the block's, so the
chip's own share is the chip's total limit less the block's. The split and
the figures of run r09 are listed below. They are computed at SS (0.63 V,
100 C) in mode ``func`` with the activity of the testbench run test=workload.

==========================================  ============================  ==================
Level, from and to                          Limit                         Run r09 (estimate)
==========================================  ============================  ==================
Block, M9 feed points to the cells, VDD     3%                            1.01% (6.36 mV)
Block, M9 feed points to the cells, VSS     3%                            2.13% (13.4 mV)
Block, M9 feed points to the monitor pins   2%                            0.32%
Chip, bumps to the block's M9 feed points   the chip's limit less 3%      not computed
==========================================  ============================  ==================

The largest drops lie at the survivor lists, VDD at lane 2's list (187.204,
68.112) and VSS at lane 0's list (8.164, 67.728). Lane 0's list stands at the
west edge, 27 um west of the nearest VSS feed points (the M9 strap at x =
35.560 um). The block's power in that analysis is
82.8 mW, about 131 mA at 0.63 V. Of it, 65.7 mW is the fake RAMs' Liberty
power plus the 1.5 mW for each SRAM and 0.3 mW for the monitor that the
specification adds, so every figure in the table is an estimate.

The chip's bump map is not fixed, so the feed points assume a staggered bump
array with 16 um pads on a 50 um pitch in x and in y for each rail. Every M9
strap of a rail that passes under one of its pads is fed every 4 um inside
the pad. The bump centres are listed below, in um from the block's
southwest corner.

======  ==========================  ==========================  =====  ===========
Rail    x                           y                           Bumps  Feed points
======  ==========================  ==========================  =====  ===========
VDD     12.5 + 50 i, i = 0 to 4     21.12 + 50 j, j = 0 to 3    20     180
VSS     37.5 + 50 i, i = 0 to 4     46.12 + 50 j, j = 0 to 2    15     120
======  ==========================  ==========================  =====  ===========

The chip's bump map must confirm this array. With other bumps, or with the
block fed through the chip's own straps at its edges, the block's IR analysis
must be run again from the new feed points.

7 Clock
-------

The block has one clock, ``clk``, on the west edge, used at 889 ps in mode
``func`` and at 5.0 ns in mode ``shift``. Its tree is built inside the block,
and the port budgets count from the mean clock arrival at the block's
registers. That mean arrival is the block's insertion delay. Port skew is the
largest offset of a port register's clock arrival from it, and its limit is 5%
of the period. The sign-off figures of run r09 are listed below.

===============================================  ========  ========  ========  ==========
Figure                                           SS        TT        FF        Limit
===============================================  ========  ========  ========  ==========
Insertion delay, mean arrival at the registers   333.3 ps  235.8 ps  180.8 ps  none
Port skew, ``func``, 411 port registers          9.6 ps    7.7 ps    7.1 ps    44.45 ps
Port skew, ``shift``, 32 scan port registers     15.8 ps   12.7 ps   10.9 ps   250 ps
===============================================  ========  ========  ========  ==========

The clock skew that sign-off reports is 31.6 ps, and the clock pin slew at TT
is 47.6 ps against its limit of 60 ps. The tree reaches the reference register
of the port budgets through six buffers (BUFx12f, BUFx16f, BUFx16f, BUFx12f,
BUFx16f and a BUFx8 leaf), and its wires account for 17% of that arrival at
SS, 20% at TT and 24% at FF. The ``clk`` pin loads the chip with 2.2 fF in the
SS model, 2.4 fF in the TT model and 2.6 fF in the FF model.

The chip balances the block as one clock sink whose own insertion delay is the
mean arrival above. Its tree must bring ``clk`` to the block's pin that much
ahead of the chip registers that exchange data with the block, 333 ps at SS,
236 ps at TT and 181 ps at FF, so that the external delays of Section 8 hold.
Where the chip's tree scales differently from the block's across corners, the
difference at TT and FF comes out of the port budgets. The block's timing
model of run r09 carries the tree as its clock tree path, 252.2 to 322.2 ps
at SS, 179.7 to 231.8 ps at TT and 138.4 to 180.8 ps at FF for a rising edge
with no input slew. Its port arcs include the tree, so chip timing with the
model needs no latency of its own on the pin.

The SRAM clock pins are clocked about 40 ps (SS) ahead of the registers that
drive the RAM inputs, which covers the macros' input hold inside the block.
Each RAM clock pin has a branch of two buffers, a driver at a tap of the tree
and a buffer beside the pin. In run r09 the RAM clocks came 25.4 to 47.8 ps
ahead at SS and 13.5 to 30.5 ps at FF (estimate). This needs no action at the
chip.

8 Constraints
-------------

The constraints are ``constraints/cbs_func.sdc`` and
``constraints/cbs_shift.sdc``, which both read ``constraints/cbs_common.sdc``.
Timing is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and wires,
10% on the fake RAMs, and hold also at FF. Every port is driven through a
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF in the constraints, so the chip
must drive the inputs at least as strongly and load the outputs no more. The
hold margin of ``in_data`` with a faster driver is given in Section 2.3.

The external delays of each interface are listed below. They count from the
block's insertion delay (Section 7), and the minimum is 0 at every port
against 8 ps of hold uncertainty.

==============  ==============================================  ========  ==============
Edge            Ports                                           Mode      External delay
==============  ==============================================  ========  ==============
West            ``in_valid``, ``in_first``, ``in_last``,        func      356 ps
                ``in_data``, ``in_ready``
East            ``rpt_valid``, ``rpt_data``, ``rpt_ready``      func      489 ps
South           ``mon_data``                                    func      400 ps
North           ``scan_in``, ``scan_out``                       shift     1.0 ns
==============  ==============================================  ========  ==============

The exceptions that reach the ports are listed below, each with its reason in
the SDC.

=============================  ========  =====================================================
Ports                          Mode      Bound
=============================  ========  =====================================================
``rst_n``                      both      444 ps to the reset synchronizer, no hold check,
                                         because the input is asynchronous
``scan_in``, ``scan_out``      func      444 ps, no hold check, because they carry nothing
                                         that is read
Stream and monitor ports       shift     2.5 ns, no hold check, because they carry nothing
                                         that is read
``scan_en``                    both      held by case analysis, 0 in ``func`` and 1 in
                                         ``shift``
=============================  ========  =====================================================

In run r09 every path met setup at SS (worst slack +24.0 ps in ``func`` and
+71.4 ps in ``shift``) and hold at every corner (worst slack +32.0 ps at SS,
+19.9 ps at TT and +11.0 ps at FF). The worst setup paths lie inside lane 1's
column stage and the scorer's reciprocal, and the worst hold paths are scan
links (estimate wherever a RAM path could set them, Section 11).

9 Scan
------

The block has full scan with 16 chains. ``scan_in[k]`` starts chain k and
``scan_out[k]`` ends it through a buffer. In chains 12 and 14 the last
flip-flop's output also feeds logic, and the chain reaches its port through
an inverter of its own ahead of the buffer. The polarities in the table
below are traced from port to port. The chains are first stitched by
placement after the first global placement. After the clock tree is built
they are stitched again, each keeping its flip-flops but taking them leaf by
leaf in falling clock arrival, with the flip-flops nearest its ``scan_in``
and ``scan_out`` ports at its two ends. The re-stitch leaves every chain's
length as it was, and the order is fixed in the routed netlist. No separate
description of the chains is handed over, so the test tool traces them from
the netlist. Each scan flip-flop passes its inverted output to the next, so a
chain with an odd number of flip-flops inverts. The chains of run r09 are
listed below, as traced in the routed netlist.

========================  =============  ==========================
Chains                    Flip-flops     Between scan_in and scan_out
========================  =============  ==========================
0 to 14                   657 each       inverted
15                        652            not inverted
All                       10,507         every scan flip-flop
========================  =============  ==========================

The project's scan check simulated every chain of run r09 and found each to
shift exactly its traced length, with no scan flip-flop left out of a chain.
No chain ends on a synchronizer's first stage.

The shift clock is ``clk`` at 5.0 ns (200 MHz), with the same uncertainties as
in mode ``func``. ``scan_en`` = 1 selects shift and opens every clock gate.
With ``scan_en`` = 0 the capture cycles are timed by mode ``func``, at any
period of 889 ps or more. ``scan_en`` must be 0 in functional operation.

Each mode holds ``scan_en`` constant by case analysis, so sign-off times no
change of it. The tester must therefore change ``scan_en`` only with the
clock held, or one full shift cycle (5.0 ns) ahead of the next rising edge
of ``clk``, and hold it for the whole shift or capture sequence.

While the chains shift, every register takes chain data, the monitor's enable
and trim registers included. The monitor can therefore run, and ``in_ready``,
``rpt_valid``, ``rpt_data`` and ``mon_data`` toggle. The chip must ignore
these ports during test and apply a core reset (Section 10) before
functional use. A shift also writes the Gram banks, hypothesis tables and
survivor lists, so every table must be loaded again in full after test.

10 Reset
--------

``rst_n`` is active low and asynchronous at the pin, and is synchronized
inside the block by two flip-flops. It must be held low for at least 8 ``clk``
cycles with ``clk`` running. Each edge of ``rst_n`` takes effect two rising
edges of ``clk`` later, or three when it falls inside the first stage's setup
and hold window. The ports behave as listed below (interface specification,
Section 11).

==============  ==============================================  ==============================================
Port            During reset                                    After reset
==============  ==============================================  ==============================================
``in_ready``    low from the 2nd (3rd) rising edge after        high in the first cycle after reset, which
                ``rst_n`` falls                                 begins at the 2nd (3rd) rising edge after
                                                                ``rst_n`` rises
``rpt_valid``   low from the same edge                          low until a report word exists
``rpt_data``    not reset, valid only with ``rpt_valid``        valid only with ``rpt_valid``
``mon_data``    0 from the first edge of the synchronized       0 until the monitor is enabled and reports
                reset                                           a sample
``scan_out``    chain data                                      chain data
==============  ==============================================  ==============================================

A beat transferred after ``rst_n`` falls may be lost with its packet, and a
report word transferred before ``rpt_valid`` falls is complete. After reset
the block drops input beats until one with ``in_first`` = 1, so the sender
can resume at any packet boundary. The Gram banks, hypothesis tables and
survivor lists keep their contents, but every lane's active entry count is 0
and the monitor is disabled. The chip must send a table write to every lane
it uses, which may have no payload when the tables were loaded before and no
shift has run since, and a monitor control packet that sets the enable.

The project's four-state check simulated the RTL and the synthesized netlist
from reset, and ``in_ready``, ``rpt_valid`` and ``mon_data`` were known in all
205 cycles after it (run r09).

11 Estimates
------------

The fake RAMs have typical timing views only, which sign-off derates by 10%,
and their power is their Liberty power plus 1.5 mW each. The figures below
rest on them and are therefore estimates.

* every slack on a path to or from a RAM, and the worst slacks of Sections
  2.3 and 8 wherever such a path could set them,
* the early SRAM clocks of Section 7, and the number of hold buffers (768 in
  run r09, 135 of them on RAM inputs), which depends on the RAM inputs' hold,
* the block's power and every IR drop figure of Section 6.2,
* the utilization of Section 3, which counts the RAMs' abstract areas.

The monitor's views are written from its description, not from its layout or
characterization, so its pin positions, obstructions and timing are also
assumptions until its owners confirm them.

12 Known limits
---------------

The block has the limits listed below.

* The bump array of the IR analysis is assumed. The chip's bump map must
  confirm it (Section 6.2). The VSS drop of run r09 (2.13%) leaves 0.87% of
  the block's 3% share.
* ``in_data`` has no hold margin at FF without the driving cell of the
  constraints (Section 2.3).
* The sign-off DRC deck runs on 92 of the die's 456 windows, as sign-off
  samples it. The other windows were not checked.
* No change of ``scan_en`` is timed by sign-off (Section 9).
* A monitor sample whose strobe toggles within three cycles after the enable
  rises becomes the reference and is not reported. Samples are all reported
  only when successive strobe toggles are more than three ``clk`` periods
  apart.
* The block computes one column term per lane per cycle only while every lane
  has at least 340 columns per subband and the tables are balanced. Below that
  the scorer sets the subband rate.
* ``in_ready`` can stay low for as long as ``rpt_ready`` is low, because banks
  are released only when their results have been queued.
* The sequence fields of the report words wrap at 128.

13 Four-lane configuration
--------------------------

13.1 Views and cell names
~~~~~~~~~~~~~~~~~~~~~~~~~

The four-lane block has the top cell ``cbs4_top``, the same ports and pin
edges as ``cbs_top``, and its flat instance names carry the prefix
``u_cbs.``. ``make LEVEL=cbs4 views`` writes its views into
``build/cbs4/handoff`` under its own names, so that they cannot be mixed
with the three-lane block's. The table below shows which views belong to
which top cell.

==========================================  ==========================================
``cbs_top`` (build/cbs/handoff)             ``cbs4_top`` (build/cbs4/handoff)
==========================================  ==========================================
``cbs_top.gds``, ``cbs_top.lef``            ``cbs4_top.gds``, ``cbs4_top.lef``
``cbs_top.v``                               ``cbs4_top.v``
``cbs_top_{ss,tt,ff}.lib``                  ``cbs4_top_{ss,tt,ff}.lib``
``cbs_top_{ss,tt,ff}.spef``                 ``cbs4_top_{ss,tt,ff}.spef``
``cbs_top_{func,shift}.sdc``                ``cbs4_top_{func,shift}.sdc``
monitor views, the same files               monitor views, the same files
==========================================  ==========================================

The four-lane views of run r12 were read back in fresh sessions like the
three-lane ones, and every mode and corner came within 0.01 ps of sign-off.
The abstract is 250.128 x 192.240 um, with 29 VDD and 29 VSS straps on M9
across the full height, M1 to M7 blocked over the whole block and M8 at the
block's straps and over the monitor (48 rectangles, 37.5%). Each timing
model holds 254 ports with 149 setup, 132 hold and 98 clock-to-output arcs.
The GDS holds 8, 4 and 4 references to the three fake RAMs and one to the
monitor, without layout.

13.2 Outline, pins and monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 250.128 x 192.240 um (48,084.6 um2). The pins keep their
edges, layers and order, with the spans of the larger die, and are listed in
doc/pins_cbs4.rst, generated from the final DEF of run r12 (sha256
fbf62110). The monitor's grid point lies at 35% of W and 60% of H. With the
block's origin at (X, Y) in chip coordinates and the block in orientation N,
the monitor and its keep-out lie at the positions below (final DEF of run
r12).

==================================  ====================================  ==================================================
Item                                In the block (um)                     In the chip (um)
==================================  ====================================  ==================================================
Sensor grid point                   (87.545, 115.344)                     (X + 87.545, Y + 115.344)
Macro origin, orientation N         (82.560, 111.240)                     (X + 82.560, Y + 111.240)
Macro                               82.560 to 92.560, 111.240 to 119.240  X + 82.560 to X + 92.560, Y + 111.240 to Y + 119.240
Macro centre                        (87.560, 115.240)                     (X + 87.560, Y + 115.240)
Keep-out, 4 um around the macro     78.560 to 96.560, 107.240 to 123.240  X + 78.560 to X + 96.560, Y + 107.240 to Y + 123.240
==================================  ====================================  ==================================================

The rules of Section 5 for the keep-out hold unchanged.

13.3 Power, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of Section 6 on the larger outline. The IR analysis uses
the bump array of Section 6.2 laid over the new die, which gives 180 VDD
and 135 VSS feed points. The block's split and figures of run r12 are below,
on 96.3 mW for the workload (about 153 mA at 0.63 V), all estimates.

==========================================  ============================  ==================
Level, from and to                          Limit                         Run r12 (estimate)
==========================================  ============================  ==================
Block, M9 feed points to the cells, VDD     3%                            1.17% (7.39 mV)
Block, M9 feed points to the cells, VSS     3%                            2.20% (13.8 mV)
Block, M9 feed points to the monitor pins   2%                            0.48%
Chip, bumps to the block's M9 feed points   the chip's limit less 3%      not computed
==========================================  ============================  ==================

The largest drops lie at the survivor lists, VDD at lane 3's list (185.188,
21.168) and VSS at lane 1's list (8.164, 124.536). The clock figures of
run r12 are listed below. The tree reaches the reference register through
seven buffers, one more than at three lanes, and the chip balances the
block with these insertion delays as in Section 7.

===============================================  ========  ========  ========  ==========
Figure                                           SS        TT        FF        Limit
===============================================  ========  ========  ========  ==========
Insertion delay, mean arrival at the registers   353.7 ps  249.3 ps  190.4 ps  none
Port skew, ``func``, 411 port registers          14.3 ps   9.7 ps    7.4 ps    44.45 ps
Port skew, ``shift``, 32 scan port registers     21.4 ps   15.7 ps   15.1 ps   250 ps
===============================================  ========  ========  ========  ==========

The clock skew that sign-off reports is 33.3 ps, and the clock pin slew at
TT is 38.8 ps against 60 ps. The 16 chains hold 12,497 flip-flops, as
traced in the routed netlist of run r12 below. The rules of Sections 9 and
10 for scan and reset hold unchanged.

========================  =============  ==========================
Chains                    Flip-flops     Between scan_in and scan_out
========================  =============  ==========================
0 to 14                   782 each       not inverted
15                        767            inverted
All                       12,497         every scan flip-flop
========================  =============  ==========================

A table write to lane 3 is accepted by ``cbs4_top`` and answered with an
error word by ``cbs_top`` (interface specification).

14 1.25 GHz grade
-----------------

14.1 Choice of grade
~~~~~~~~~~~~~~~~~~~~

The four-lane block comes in two speed grades. ``cbs4_top`` is for a clock
of up to 1.125 GHz, and ``cbs4_fast_top`` (level ``cbs4_fast``,
specification Section 14) for a clock of up to 1.25 GHz. Both have the same
RTL and synthesized netlist, the same ports and pins, and the same outline,
macros, monitor position, power grid and bump array, so either grade fits
the same slot in the chip. A chip clocked at 889 ps may take either. The
grades are compared below.

==============================  ==============================  ==============================
Item                            ``cbs4_top``                    ``cbs4_fast_top``
==============================  ==============================  ==============================
Level                           ``cbs4``                        ``cbs4_fast``
Clock period, ``func``          889 ps or more                  800 ps or more
Clock period, ``shift``         5.0 ns                          5.0 ns
Outline                         250.128 x 192.240 um            250.128 x 192.240 um
Monitor and keep-out            Section 13.2                    Section 13.2
Outside delays                  356, 489 and 400 ps             356, 489 and 400 ps
Hand-off folder                 ``build/cbs4/handoff``          ``build/cbs4_fast/handoff``
Sign-off                        SIGNOFF PASS, run r12           SIGNOFF PASS, run r14
==============================  ==============================  ==============================

The rules of Sections 4 to 13 hold for the grade. The exceptions are the
clock period and the figures of the grade's layout, which are given in
Section 14.4. With ``scan_en`` = 0 the capture cycles are timed by mode
``func``, at any period of 800 ps or more.

14.2 Views
~~~~~~~~~~

``make LEVEL=cbs4_fast views`` writes the grade's views into
``build/cbs4_fast/handoff`` under the cell name ``cbs4_fast_top``, so that
they cannot be mixed with those of ``cbs4_top``. The set is that of
Section 2. Each timing model is written in a session of its own, from its
corner's sign-off extraction and the constraints of mode ``func`` at
800 ps. The views of the two grades are listed below.

==========================================  ==============================================
``cbs4_top`` (build/cbs4/handoff)           ``cbs4_fast_top`` (build/cbs4_fast/handoff)
==========================================  ==============================================
``cbs4_top.gds``, ``cbs4_top.lef``          ``cbs4_fast_top.gds``, ``cbs4_fast_top.lef``
``cbs4_top.v``                              ``cbs4_fast_top.v``
``cbs4_top_{ss,tt,ff}.lib``                 ``cbs4_fast_top_{ss,tt,ff}.lib``
``cbs4_top_{ss,tt,ff}.spef``                ``cbs4_fast_top_{ss,tt,ff}.spef``
``cbs4_top_{func,shift}.sdc``               ``cbs4_fast_top_{func,shift}.sdc``
monitor views, the same files               monitor views, the same files
==========================================  ==============================================

The grade's abstract, models and netlist describe its own layout. Its
netlist starts from the synthesized netlist of ``cbs4_top`` but goes
through a placement, clock tree and repair of its own, so its cells, scan
chain order and insertion delay differ from those of ``cbs4_top``. The test
tool must therefore trace the chains from the grade's netlist.

14.3 Port timing
~~~~~~~~~~~~~~~~

The outside delays of the grade are those of ``cbs4_top``. They are 356 ps
on the west edge, 489 ps on the east edge and 400 ps on ``mon_data``,
counted from the block's insertion delay, and the minimum is 0 at every
port. An outside delay holds the chip's whole part of the path, which is
the chip register's clock-to-output or setup time and the wiring and
repeaters to the pin. The chip must fit that part into the same outside
delays at 800 ps as at 889 ps, although its period is 89 ps shorter.

The block keeps the rest of each path. Its shares at 800 ps are derived in
the specification, Section 14.3, and the tightest is the ``rpt_ready``
path, with about 255 ps inside the block.

14.4 Layout figures
~~~~~~~~~~~~~~~~~~~

The figures of the grade's layout that the chip needs are listed below
beside those of ``cbs4_top``. The IR drop and the power rest on the fake
RAM abstracts and are estimates.

=============================================  ==================  ====================  ============
Figure                                         ``cbs4_fast_top``,  ``cbs4_top``,         Limit
                                               run r14             run r12
=============================================  ==================  ====================  ============
Insertion delay, SS                            348.3 ps            353.7 ps              none
Insertion delay, TT                            246.8 ps            249.3 ps              none
Insertion delay, FF                            189.4 ps            190.4 ps              none
Port skew, ``func``, largest corner            8.3 ps              14.3 ps               40 ps
IR drop, VDD and VSS                           1.26%, 2.36%        1.17% and 2.20%       3%
IR drop at the monitor pins                    0.50%               0.48%                 2%
Power, test=workload                           104.1 mW            96.3 mW               none
Scan chains                                    16, at most 782     16, at most 782 FFs   1,300 each
Pin positions in the final DEF                 as cbs4             doc/pins_cbs4.rst     none
Views read back against sign-off               0.01 ps             within 0.01 ps        2% of period
=============================================  ==================  ====================  ============

The port skew limit is 5% of the period, 40 ps at 800 ps against 44.45 ps
for ``cbs4_top``. The chip balances the grade with the grade's insertion
delays, as in Section 7. Power rises with the clock, and the chip's supply
plan must use the grade's figure. The chip's bump map must confirm the bump
array of Section 6.2 laid over this outline.

15 Rank restriction revision
----------------------------

15.1 Taking the revision
~~~~~~~~~~~~~~~~~~~~~~~~

The revision ``cbs4_rank_eco`` is a revision of ``cbs4_top`` for the same
slot. It keeps the cell name ``cbs4_top``, every port and pin position, the
outline, macros, monitor, power grid and bump array, the modes and the
clock. A chip that holds ``cbs4_top`` takes the revision by replacing the
views, with no change to its floorplan or its top-level wiring. The
revision's views are written into ``build/cbs4_rank_eco/handoff`` by ``make
LEVEL=cbs4_rank_eco views``, apart from those of ``cbs4`` in
``build/cbs4/handoff``, and carry the same file names. The two sets must
not be mixed: the revision's netlist, abstract, timing models and
parasitics describe its own layout.

The revision differs from ``cbs4_top`` at the ports in one way only: packet
type 6, which ``cbs4_top`` rejects as malformed (ERR_TYPE), is the rank
restriction packet (interface specification, Section 13). A sender that is
legal for ``cbs4_top`` gets the same words from the revision. A sender that
uses the restriction must send it for a carrier before that carrier's
commit, and reads a result word with "exact scores run" = 0 as a subband
without any allowed hypothesis. The items are compared below.

==============================  ==============================  ==============================
Item                            ``cbs4``                        ``cbs4_rank_eco``
==============================  ==============================  ==============================
Cell name                       ``cbs4_top``                    ``cbs4_top``
Packet type 6                   malformed (ERR_TYPE)            rank restriction
Result word, no survivor        never sent                      "exact scores run" = 0
Clock period, ``func``          889 ps or more                  889 ps or more
Outline and pins                Section 13.2                    as ``cbs4``
Hand-off folder                 ``build/cbs4/handoff``          ``build/cbs4_rank_eco/handoff``
Sign-off                        SIGNOFF PASS, run r12           SIGNOFF PASS, run r15
==============================  ==============================  ==============================

15.2 Layout figures
~~~~~~~~~~~~~~~~~~~

The revision is an ECO on the layout of ``cbs4``: no cell of ``cbs4``
moved, and the clock tree was not rebuilt. Its figures that the chip needs
are listed below beside those of ``cbs4``. The IR drop and the power rest
on the fake RAM abstracts and are estimates.

=============================================  ====================  ====================  ============
Figure                                         ``cbs4_rank_eco``,    ``cbs4``,             Limit
                                               run r15               run r12
=============================================  ====================  ====================  ============
Insertion delay, SS                            353.9 ps              353.7 ps              none
Insertion delay, TT                            249.4 ps              249.3 ps              none
Insertion delay, FF                            190.5 ps              190.4 ps              none
Port skew, ``func``, SS                        14.0 ps               14.3 ps               44.45 ps
Clock slew, TT                                 51.4 ps               38.8 ps               60 ps
IR drop, VDD and VSS                           1.17%, 2.20%          1.17% and 2.20%       3%
Power, test=workload                           96.4 mW               96.3 mW               none
=============================================  ====================  ====================  ============

The insertion delays are those of ``cbs4`` within 0.2 ps, so a chip that
balanced ``cbs4_top`` needs no change to its tree. The scan chains hold the
new registers, so the test tool must trace them from the revision's netlist.

16 Spare-cell base and scale-check revision
-------------------------------------------

16.1 Taking the levels
~~~~~~~~~~~~~~~~~~~~~~

``cbs4_rank_spare`` is the rank restriction revision of Section 15 built
again with spare cells, and ``cbs4_scale_eco`` is that layout with the
zero-scale commit check added in the metal and via layers alone. Both keep
the cell name ``cbs4_top``, every port with its edge and layer, the
outline, macros, monitor, power grid and bump array, the modes and the
clock. The order of the pins along the west, east and south edges is not
that of ``cbs4``: the pin placer ordered them for the base's own placement,
and 227 of the 251 pins of the base's final DEF lie at other positions than
in ``cbs4``'s. A chip that takes either level in the slot of ``cbs4_top``
must therefore route to the level's own pin table (``make
LEVEL=cbs4_rank_spare pin-table``) as well as replace the views. The
metal-only revision keeps the pins of its base. At the
ports, ``cbs4_rank_spare`` behaves as ``cbs4_rank_eco``. ``cbs4_scale_eco``
is the rank revision with the scale check: a commit of a carrier whose SNR
is below 4, or that has no SNR packet since reset, is refused with
ERR_SCALE = 9 (interface specification, Section 14). The views are written
into ``build/cbs4_rank_spare/handoff`` and ``build/cbs4_scale_eco/handoff``
with the file names of Section 13.1, and must not be mixed with another
level's.

==============================  ==============================  ==============================
Item                            ``cbs4_rank_spare``             ``cbs4_scale_eco``
==============================  ==============================  ==============================
Cell name                       ``cbs4_top``                    ``cbs4_top``
Packet type 6                   rank restriction                rank restriction
Commit with SNR below 4         accepted                        refused, ERR_SCALE
Layout                          full build, run r16             metal ECO of r16, run r17
Base layers and M1, M6 to M9    own                             those of ``cbs4_rank_spare``
Sign-off                        SIGNOFF PASS, run r16           SIGNOFF PASS, run r17
==============================  ==============================  ==============================

The base was built from synthesis on, so its clock tree is not that of
``cbs4``: its mean register insertion delay is 404.6 ps at SS, 286.3 ps at
TT and 219.6 ps at FF, with a register skew of 24.5 ps at SS. A chip that
balanced ``cbs4_top`` must balance again from these views. The metal
revision keeps the base's tree and every cell, so its insertion delays are
the base's.

16.2 Spare cells
~~~~~~~~~~~~~~~~

The base holds 94 spare clusters on a triangular grid of 24 um, each with
its own tie cell. The 33 control clusters, near the ingress, the report and
the scorer's control, hold more gates and the drive-2 kinds. The cells are
counted below by kind and region.

====================  ========================  ========  ========  ======
Kind                  Cell                      Control   Other     Total
====================  ========================  ========  ========  ======
NAND3                 NAND3x1_ASAP7_75t_R       99        61        160
NAND2                 NAND2x1_ASAP7_75t_R       66        122       188
NAND2, drive 2        NAND2x2_ASAP7_75t_R       33        0         33
NOR3                  NOR3x1_ASAP7_75t_R        66        61        127
NOR2                  NOR2x1_ASAP7_75t_R        66        122       188
NOR2, drive 2         NOR2x2_ASAP7_75t_R        33        0         33
AOI22                 AOI22x1_ASAP7_75t_R       66        61        127
AOI21                 AOI21x1_ASAP7_75t_R       33        61        94
OAI21                 OAI21x1_ASAP7_75t_R       33        61        94
XOR2                  XOR2x2_ASAP7_75t_R        33        61        94
INV                   INVx1_ASAP7_75t_R         66        122       188
INV, drive 2          INVx2_ASAP7_75t_R         33        0         33
BUF                   BUFx4_ASAP7_75t_R         33        61        94
Scan flip-flop        SDFHx1_ASAP7_75t_R        33        61        94
Tie low               TIELOx1_ASAP7_75t_R       33        61        94
Total                                           726       915       1,641
====================  ========================  ========  ========  ======

Every spare input is on its cluster's tie net (``spare_NNN_low``) and every
spare output is open. The spare flip-flops are clocked by the ungated
``clk`` tree, with D, SI and SE tied low, and are in no scan chain. Spare
gates carry ``dont_touch``. The cells of the layout lie within 14.44 um of
a full cluster (run r16).

16.3 Spare list
~~~~~~~~~~~~~~~

``make views`` writes ``cbs4_top_spares.csv`` into the hand-off folder of
both levels. It has one row a spare or tie cell, with the columns below.

==================  ============================================================
Column              Content
==================  ============================================================
``name``            instance name, ``spare_NNN_KIND`` or ``spare_NNN_KIND_I``
``cluster``         cluster number NNN
``kind``            kind, as in the table of Section 16.2 (``tielo`` for a tie cell)
``master``          cell
``x_um``, ``y_um``  lower-left corner of the placed cell
``centre_x_um``,    centre of the placed cell
``centre_y_um``
``orientation``     DEF orientation
``state``           ``free``, ``used`` (an output drives a net) or ``tie``
==================  ============================================================

In ``cbs4_rank_spare`` every spare is free. In ``cbs4_scale_eco`` 40 are
used (NAND3 18, NAND2 8, NOR3 8, NOR2 2, AOI22 2, INV 2) and 1,507 are free.

16.4 Metal fixes at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later fix in the metal layers takes free spares from the list of the
level in the chip, nearest the logic that it changes. For each spare taken,
its inputs are moved from the tie net to the new nets and its output drives
the new net. The spare's ``dont_touch`` is cleared, and no cell is added,
removed, moved or resized. Only the nets whose pins changed are routed,
on M2 to M5 with V1 to V4, with every other net held. A net that only loses
pins and runs on a held layer keeps its wiring and is cut back from the
lost pin. The project's flow does this for ``cbs4_scale_eco``
(``flow/scale_cut.tcl``, ``scripts/def_trim.py``, ``flow/metal_route.tcl``),
and its checks show the held layers unchanged (Section 16.5). A fix needs
a new sign-off of the block and new views. The spare flip-flops can take a
new register only on the ungated clock, and need a scan chain edit if the
register must be tested.

16.5 Layout figures
~~~~~~~~~~~~~~~~~~~

The figures that the chip needs are listed below. The IR drop and the power
rest on the fake RAM abstracts and are estimates.

=============================================  ====================  ====================  ============
Figure                                         ``cbs4_rank_spare``,  ``cbs4_scale_eco``,   Limit
                                               run r16               run r17
=============================================  ====================  ====================  ============
Setup, ``func`` and ``shift``, SS              +12.5 ps, +67.5 ps    +12.5 ps, +67.5 ps    0
Hold, FF                                       +11.2 ps              +11.2 ps              0
Port skew, ``func``, SS                        12.4 ps               12.3 ps               44.45 ps
Clock slew, TT                                 43.3 ps               43.3 ps               60 ps
IR drop, worst rail                            2.19%                 2.19%                 3%
Power, test=workload                           96.2 mW               96.2 mW               none
Cells added, removed, moved, resized           n/a                   0                     0
Nets routed again                              n/a                   119                   150
=============================================  ====================  ====================  ============

The revision's GDS equals the base's on M1, V5 to V8 and M6 to M9, as an
XOR of the merged layers shows, and differs only on V1 to V4 and M2 to M5.

17 Low-power grade
------------------

17.1 Taking the grade
~~~~~~~~~~~~~~~~~~~~~

``cbs4_lp_top`` (level ``cbs4_lp``, specification Section 17) is the
four-lane block with a clock gate in front of every SRAM macro and clock
gates on its register enables, for the slot of ``cbs4_top``. It has the
ports of ``cbs4_top`` and shows the same values at every port in every
cycle (interface specification, Section 15). The outline, macros, monitor
position, power grid, bump array, modes, clock and outside delays are those
of ``cbs4``. The grade was built from synthesis on, so its netlist, clock
tree and scan chain order are its own, and a chip that balanced
``cbs4_top`` must balance again with the insertion delays of Section 17.3.

Every pin lies at the layer and centre that it has in ``cbs4``'s final DEF
(doc/pins_cbs4.rst): the floorplan places and fixes each pin from that
table, and the placed and final DEFs of run r19 hold all 251 pins, supply
pins included, where ``cbs4``'s does. A chip routes to the grade as to
``cbs4_top``. The two blocks are compared below.

==============================  ==============================  ==============================
Item                            ``cbs4_top``                    ``cbs4_lp_top``
==============================  ==============================  ==============================
Level                           ``cbs4``                        ``cbs4_lp``
Clock period, ``func``          889 ps or more                  889 ps or more
Outline                         250.128 x 192.240 um            250.128 x 192.240 um
Pin edges and layers            Section 13.2                    as ``cbs4``
Pin order and positions         doc/pins_cbs4.rst               doc/pins_cbs4.rst
Clock gates                     13                              473
Hand-off folder                 ``build/cbs4/handoff``          ``build/cbs4_lp/handoff``
Sign-off                        SIGNOFF PASS, run r12           SIGNOFF PASS, run r19
==============================  ==============================  ==============================

17.2 Views
~~~~~~~~~~

``make LEVEL=cbs4_lp views`` writes the grade's views into
``build/cbs4_lp/handoff``, the set of Section 13.1 under the cell name
``cbs4_lp_top`` (``cbs4_lp_top.gds``, ``cbs4_lp_top.lef``,
``cbs4_lp_top.v``, ``cbs4_lp_top_{ss,tt,ff}.lib``,
``cbs4_lp_top_{ss,tt,ff}.spef``, ``cbs4_lp_top_{func,shift}.sdc`` and the
monitor views). They must not be mixed with those of ``cbs4_top``. The
views of run r19 were written and read back. The 16 chains
hold the 12,506 flip-flops in an order set by the grade's layout, so the
test tool traces them from the grade's netlist.

17.3 Clock gates
~~~~~~~~~~~~~~~~

Each of the 16 macros has a clock gate of its own (ICGx5,
``gen_clock_gate.u_clock_gate.u_icg`` in its SRAM wrapper), which takes
the place of the pin buffer of Section 7. The gate sits beside the macro's
clock pin and is fed by a driver at a tap of the ungated tree. Its enable
is a register that holds the next cycle's ``ce``, or a superset of it, so a
macro loses a clock edge only in a cycle with ``ce_in`` low. ``scan_en`` is
the gate's test enable and opens every macro gate in shift. After the tree
step of run r19 the macro clock pins lead the registers that drive them by
37.6 to 68.8 ps at SS, except Gram banks 0, 1, 4 and 5, which lead by 12.9
to 22.6 ps at SS (-2.0 to 5.7 ps at FF). The hold of those banks' inputs is
met by hold buffers inside the block, and the chip needs no action.

Synthesis also turns register enables into 444 ICGx1 gates of 4 to 8
flip-flops each, 3,132 flip-flops in all, beside the 13 gates of the RTL.
The input and output skids and the monitor interface have no gate, so the
port registers and the monitor's synchronizers hang on the ungated tree as
at ``cbs4``. The tree drives every gate, and the scan swap connects
``scan_en`` to every test enable, so every flip-flop is clocked in shift. The clock figures of run
r19 are listed below beside those of ``cbs4``.

===============================================  ==================  ==================  ==========
Figure                                           ``cbs4_lp_top``,    ``cbs4_top``,       Limit
                                                 run r19             run r12
===============================================  ==================  ==================  ==========
Insertion delay, SS                              339.6 ps            353.7 ps            none
Insertion delay, TT                              241.4 ps            249.3 ps            none
Insertion delay, FF                              186.0 ps            190.4 ps            none
Port skew, ``func``, SS                          11.6 ps             14.3 ps             44.45 ps
Clock skew, as sign-off reports it               41.8 ps             33.3 ps             none
Clock pin slew, TT                               41.5 ps             38.8 ps             60 ps
===============================================  ==================  ==================  ==========

17.4 Power
~~~~~~~~~~

The power of the sustained workload (test=workload, mode ``func``, SS) is
split by class below, for ``cbs4`` from the release 1.4 sign-off and for
the grade from run r19 (``make power-split``). Every figure rests on the
fake RAM abstracts, which charge 1.345 pJ on every clock edge of a macro,
and is an estimate.

============================================  ===================  ===================
Part                                          ``cbs4_top``         ``cbs4_lp_top``
============================================  ===================  ===================
SRAM clock pins                               48.41 mW             5.41 mW
SRAM fixed, other pins and leakage            26.31 mW             26.19 mW
Monitor                                       0.30 mW              0.30 mW
Flip-flops                                    11.18 mW (12,497,    8.24 mW (12,506,
                                              3,552 gated)         6,684 gated)
Clock gates                                   0.00 mW (13)         0.21 mW (473)
Clock buffers of the register tree            4.07 mW (581)        3.90 mW (785)
Clock buffers of the macro clock pins         0.39 mW (32)         in the tree above
Other logic                                   5.68 mW              5.28 mW
Hold buffers, part of other logic             0.02 mW (939)        0.05 mW (1,030)
Total                                         96.35 mW             49.54 mW
Cells, total less macros and monitor          21.32 mW             17.63 mW
============================================  ===================  ===================

The grade's locked goals are at most 55 mW for the total and at most
19.5 mW for the cells. The 16 drivers of the macro gates are counted with
the register tree. The IR analysis of run r19 gives 1.02% on VDD and 0.95%
on VSS against the block's share of 3% (estimates). A chip whose activity
keeps the tables or lists busier than the workload does will see more
macro clock power, since each gated macro draws its clock pin power only in
the cycles in which its gate is open.
