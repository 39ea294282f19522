=======================================
Ubeda-CBS integration notes
=======================================

1 Block
-------

Ubeda-CBS is the CSI codebook search engine of the handset modem, delivered as
one hard block (``cbs_top``) in ASAP7 for a 1.125 GHz clock. It serves up to
four component carriers, and the modem carries one such block. The block is
implemented and signed off flat, with three screening lanes, 14 fake RAM
macros and the timing-margin monitor ``margin_monitor`` (instance
``u_margin_monitor``). Its function is given in the specification
(doc/specification.rst) and its ports in the interface specification
(doc/interface.rst).

The netlist of commit d60d46e was placed, routed and taken to GDS in run r04
(runs/r04_grid_halo.rst) with the flow of commit 696f5a3, and passed every
sign-off check that applies. Every figure in these notes is from the layout
of run r04 and names it. Figures that rest on the fake RAM abstracts are
marked as estimates (Section 11).

2 Views handed over
-------------------

``make views`` writes the views below from the routed block into
``build/cbs/handoff``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - Modes and corners
   * - GDS
     - Routed block layout (``cbs_top.gds``). The fake RAMs and the monitor
       are cell references, which the chip fills with their own layouts.
     - one
   * - LEF
     - Block abstract with the signal pins, the M9 supply pins and the
       obstructions (``cbs_top.lef``).
     - one
   * - Liberty
     - Block timing model from the routed parasitics, one file per corner,
       in mode ``func``.
     - SS, TT and FF
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched (``cbs_top.v``).
     - one
   * - SPEF
     - Extracted parasitics of the routed block, one file per corner.
     - SS, TT and FF
   * - SDC
     - Constraints of the block, one file per mode (``cbs_top_func.sdc``,
       ``cbs_top_shift.sdc``).
     - ``func`` (889 ps) and ``shift`` (5.0 ns)
   * - Monitor views
     - LEF, Liberty and a behavioral Verilog model of ``margin_monitor``,
       kept in ``views/`` and written in this project from the monitor's
       description.
     - Liberty at SS, TT and FF

3 Outline and placement
-----------------------

The block is a rectangle of 238.896 x 183.600 um (43,861.3 um2) with its
origin at the southwest corner. It must be placed in orientation N (R0),
because any other orientation moves the monitor away from its position on the
sensor grid (Section 5). The figures of the outline are listed below.

==================================  ====================================
Figure                              Run r04
==================================  ====================================
Outline                             238.896 x 183.600 um, H = 85 x 2.16 um
Origin                              southwest corner, (0, 0)
Orientation                         N only
Signal layers                       M1 to M7
Supply layers                       M8 and M9, power only
Obstructions in the abstract        M1 to M9 over the whole outline
Placed cells, with hold buffers     51,807
Utilization at sign-off             54.9% (estimate)
==================================  ====================================

The abstract of run r04 obstructs every layer over the block, so the chip
routes no signal across it. Its obstruction rectangles reach 0.023 um beyond
the north and south edges, and the M9 straps 0.009 um beyond them, which the
chip's spacing to the block must allow for. The pin centres lie on the block's M4
and M5 tracks, at 0.012 um plus a multiple of 0.048 um from the origin. An
origin on the 0.048 um grid therefore keeps every pin on the chip's M4 and M5
tracks, provided the chip's tracks have the same offset.

The placement of run r04 is shown below, with the standard cells coloured by
unit and the macros labelled. It is made by ``make picture``.

.. image:: cbs_layout.png
   :alt: placement of cbs_top with the cells coloured by unit

4 Pins
------

Every signal pin is a 0.084 um stub on the block's edge, on M4 at the west
and east edges and on M5 at the south and north edges. The tables below are
generated from the final DEF by ``scripts/pin_table.py`` (``python3
scripts/pin_table.py build/cbs/final/cbs_top.def doc/pins.rst``) and list
every pin with its layer and the centre of its shape. The generated
coordinates were compared with the abstract of run r04 and agree for all 249
signal pins.

.. include:: pins.rst

5 Monitor
---------

The chip's sensor grid fixes the monitor's centre at 35% of the block's width
and 60% of its height from the southwest corner, which is (83.614, 110.160)
um. The macro's origin is rounded to the 0.048 um track grid in x and to a
0.27 um row in y, so its centre lies 0.010 um east and 0.050 um south of that
point. With the block's origin at (X, Y) in chip coordinates and the block in
orientation N, the monitor and its keep-out lie at the positions listed below.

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
M4, and the final DEF of run r04 has no wire on M1 to M4 inside it. The chip
must route nothing below M5 over the keep-out. The block's abstract of run r04
obstructs the whole block on every layer, which covers this.

The monitor's signal pins are on M5 at the macro's south edge. Its supply
pins are two M8 bars across the macro, VSS at y = 107.310 to 108.910 um and
VDD at y = 111.310 to 112.910 um in the block. Each is fed by one M8 to M9
via array from the block's M9 strap above it, VDD at (83.080, 112.110) and VSS
at (87.400, 108.110). The block's own M8 straps stop short of the macro, so
the monitor takes its supply straight from the M9 mesh (Section 6).

6 Power
-------

6.1 Grid
~~~~~~~~

The block has one supply pair, VDD and VSS. M8 and M9 carry only power and
form a mesh over the whole block. The block's supply pins are its M9 straps,
listed with the signal pins in Section 4. The mesh of run r04 is listed below,
read from the final DEF and ``flow/pdn.tcl``.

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
Section 11.1).

The abstract also lists, as parts of the VDD and VSS pins, the ends of the
M1, M2, M5, M6 and M8 supply shapes where they meet the outline. The IR
analysis fed the block only on its M9 straps, so the chip must connect there.

6.2 IR drop budget
~~~~~~~~~~~~~~~~~~

The block's limit is 3% of the supply on each rail, counted from the feed
points on its M9 straps, and 2% at the monitor's pins. The chip's drop from
its bumps, through its mesh, to those feed points adds to the block's, so the
chip's own share is the chip's total limit less the block's. The split and
the figures of run r04 are listed below. They are computed at SS (0.63 V,
100 C) in mode ``func`` with the activity of the testbench run test=workload.

==========================================  ============================  ==================
Level, from and to                          Limit                         Run r04 (estimate)
==========================================  ============================  ==================
Block, M9 feed points to the cells, VDD     3%                            0.96% (6.05 mV)
Block, M9 feed points to the cells, VSS     3%                            1.61% (10.1 mV)
Block, M9 feed points to the monitor pins   2%                            0.40%
Chip, bumps to the block's M9 feed points   the chip's limit less 3%      not computed
==========================================  ============================  ==================

The block's power in that analysis is 83.4 mW, about 132 mA at 0.63 V. Of it,
65.8 mW is the fake RAMs' Liberty power plus the 1.5 mW for each SRAM and
0.3 mW for the monitor that the specification adds, so every figure in the
table is an estimate.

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
of the period. The sign-off figures of run r04 are listed below.

===============================================  ========  ========  ========  ==========
Figure                                           SS        TT        FF        Limit
===============================================  ========  ========  ========  ==========
Insertion delay, mean arrival at the registers   353.3 ps  250.8 ps  192.8 ps  none
Port skew, ``func``, 411 port registers          27.1 ps   19.7 ps   16.1 ps   44.45 ps
Port skew, ``shift``, 32 scan port registers     34.7 ps   23.1 ps   17.3 ps   250 ps
===============================================  ========  ========  ========  ==========

The clock skew that sign-off reports is 70.4 ps, and the clock pin slew at TT
is 59.3 ps against its limit of 60 ps. The ``clk`` pin loads the chip with
2.2 fF in the SS model and 2.6 fF in the FF model.

The chip balances the block as one clock sink whose own insertion delay is the
mean arrival above. Its tree must bring ``clk`` to the block's pin that much
ahead of the chip registers that exchange data with the block, 353 ps at SS,
251 ps at TT and 193 ps at FF, so that the external delays of Section 8 hold.
Where the chip's tree scales differently from the block's across corners, the
difference at TT and FF comes out of the port budgets. The block's timing
model of run r04 carries the tree as its clock tree path, 254.7 to 381.3 ps
at SS and 145.1 to 208.8 ps at FF for a rising edge with no input slew. Its
port arcs include the tree, so chip timing with the model needs no latency of
its own on the pin.

The SRAM clock pins are clocked about 40 ps (SS) ahead of the registers that
drive the RAM inputs, which covers the macros' input hold inside the block.
In run r04 they came 27 to 86 ps ahead at SS and 9 to 45 ps at FF
(estimate). This needs no action at the chip.

8 Constraints
-------------

The constraints are ``constraints/cbs_func.sdc`` and
``constraints/cbs_shift.sdc``, which both read ``constraints/cbs_common.sdc``.
Timing is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and wires,
10% on the fake RAMs, and hold also at FF. Every port is driven through a
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF in the constraints, so the chip
must drive the inputs at least as strongly and load the outputs no more.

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

In run r04 every path met setup at SS (worst slack +24.9 ps in ``func`` and
+66.9 ps in ``shift``) and hold at every corner (worst slack +8.9 ps, at FF).

9 Scan
------

The block has full scan with 16 chains. ``scan_in[k]`` starts chain k and
``scan_out[k]`` ends it through a buffer. The chains are stitched by placement
after the first global placement, and their order is fixed in the routed
netlist. No separate description of the chains is handed over, so the test
tool traces them from the netlist. Each scan flip-flop passes its inverted
output to the next, so a chain with an odd number of flip-flops inverts. The
chains of run r04 are listed below, as traced in the routed netlist.

========================  =============  ==========================
Chains                    Flip-flops     Between scan_in and scan_out
========================  =============  ==========================
0 to 14                   657 each       inverted
15                        652            not inverted
All                       10,507         every scan flip-flop
========================  =============  ==========================

The project's scan check simulated every chain of run r04 and found each to
shift exactly its traced length. No chain ends on a synchronizer's first
stage.

The shift clock is ``clk`` at 5.0 ns (200 MHz), with the same uncertainties as
in mode ``func``. ``scan_en`` = 1 selects shift and opens every clock gate.
With ``scan_en`` = 0 the capture cycles are timed by mode ``func``, at any
period of 889 ps or more. ``scan_en`` must be 0 in functional operation.

Each mode holds ``scan_en`` constant by case analysis, so its change is timed
by neither. A separate analysis of the routed block of run r04, with its
sign-off parasitics and derates, timed ``scan_en`` as an input against
``clk`` with no input delay. It gives the window below for a change of
``scan_en`` at the pin, in a 5.0 ns cycle. This analysis is not part of
sign-off. A change at the falling edge of the shift clock lies well inside the
window at every corner.

========  ======================================  ==================================
Corner    Earliest change after a rising edge     Latest change before the next one
========  ======================================  ==================================
SS        269 ps                                  197 ps
FF        142 ps                                  126 ps
========  ======================================  ==================================

While the chains shift, every register takes chain data, the monitor's enable
and trim registers included. The monitor can therefore run, and ``in_ready``,
``rpt_valid``, ``rpt_data`` and ``mon_data`` toggle. The chip must ignore
these ports during test and apply a core reset (Section 10) before
functional use.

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
it uses, which may have no payload when the tables were loaded before, and a
monitor control packet that sets the enable.

11 Estimates
------------

The fake RAMs have typical timing views only, which sign-off derates by 10%,
and their power is their Liberty power plus 1.5 mW each. The figures below
rest on them and are therefore estimates.

* every slack on a path to or from a RAM, and the worst slacks of Section 8
  wherever such a path could set them,
* the early SRAM clocks of Section 7, and the number of hold buffers
  (3,857), which depends on the RAM inputs' hold,
* the block's power and every IR drop figure of Section 6.2,
* the utilization of Section 3, which counts the RAMs' abstract areas.

The monitor's views are written from its description, not from its layout or
characterization, so its pin positions, obstructions and timing are also
assumptions until its owners confirm them.

12 Known limits
---------------

The block has the limits listed below.

* The bump array of the IR analysis is assumed. The chip's bump map must
  confirm it (Section 6.2).
* The clock pin slew at TT (59.3 ps) has 0.7 ps of margin against 60 ps. It
  moved with the placement between runs, so a change to the layout can take
  it over its limit.
* The sign-off DRC deck runs on 92 of the die's 456 windows, as sign-off
  samples it. The other windows were not checked.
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
