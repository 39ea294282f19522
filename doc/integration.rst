=======================================
Ubeda-CBS integration notes
=======================================

1 Block
-------

Ubeda-CBS is the CSI codebook search engine of the handset modem, delivered as
one hard block (``cbs_top``) in ASAP7 for a 1.125 GHz clock. It is implemented
and signed off flat. It has three screening lanes and contains 14 fake RAM
macros and the timing-margin monitor ``margin_monitor`` (instance
``u_margin_monitor``). Flat synthesis at the slow corner counts 43,473 cells,
these 15 macros included (commit e748a08). The modem carries one such block,
which serves up to four component carriers. Its function is given in the
specification (doc/specification.rst) and its ports in the interface
specification (doc/interface.rst).

The three-lane netlist (commit d60d46e) was routed and taken to GDS in run r04
(runs/r04_grid_halo.rst), with the flow of commit 696f5a3, and passed sign-off
with 29 checks. Its worst setup slack is +24.9 ps at SS in mode ``func`` and
its worst hold slack +8.9 ps at FF (specification, Section 12). The figures in
these notes are from run r04 unless another run
is named. The README's table of targets against measured results gives each
figure with the run that made it.

2 Views handed over
-------------------

``make views`` runs the flow from a clean checkout as far as needed and writes
every view below from the routed block into ``build/handoff``. None of them is
kept in the repository. The Liberty and SDC views are written with the
block's own constraints.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - Modes and corners
   * - GDS
     - Routed block layout (``cbs_top.gds``). The monitor is a cell reference
       to ``margin_monitor``, which the chip fills with the monitor's own
       layout.
     - one
   * - LEF
     - Block abstract with pins, obstructions and the M9 supply pins
       (``cbs_top.lef``).
     - one
   * - Liberty
     - Block timing model from the routed parasitics, one file per corner
       (``cbs_top_slow.lib``, ``cbs_top_fast.lib``), in mode ``func``.
     - slow (SS, 0.63 V, 100 C) and fast (FF)
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched (``cbs_top.v``).
     - one
   * - SPEF
     - Extracted parasitics of the routed block (``cbs_top_slow.spef``,
       ``cbs_top_fast.spef``). ASAP7 has one set of extraction rules, so both
       files hold the same extraction.
     - slow and fast
   * - SDC
     - Constraints of the block, one file for each mode (``cbs_top_func.sdc``,
       ``cbs_top_shift.sdc``).
     - ``func`` (889 ps) and ``shift`` (5.0 ns)
   * - Monitor views
     - LEF, Liberty and a behavioral Verilog model of ``margin_monitor``, kept
       in ``views/`` and written in this project from the monitor's
       description.
     - Liberty at slow, typical and fast

3 Outline
---------

The outline is frozen at 238.896 x 183.600 um. H is 85 x 2.16 um, and W is the
multiple of 0.432 um nearest to 1.3 H, within half a step (W/H = 1.301). The
derivation is given in the specification, Section 9.1. Utilization, counted as
standard-cell and macro area over the core area, is 52.8% at the floorplan
estimate, 53.9% placed and 54.9% at sign-off. These figures rest on the fake
RAM abstracts and are estimates.

4 Pins
------

The stream input, the clock and the reset are on the west edge, the report
stream on the east edge, ``mon_data`` on the south edge below the monitor, and
the scan ports on the north edge (specification, Section 9.5). The port
budgets of the interface specification, Section 2, assume that the chip's
paths to and from these pins fit the external delays given there. The report
stream has the largest external delay (489 ps), because the uplink control
encoder sits far from the block.

5 Monitor placement
-------------------

The chip's sensor grid fixes the monitor at 35% of the block's width and 60%
of its height from the southwest corner, which is (83.614, 110.160) um in the
frozen outline. This position is taken as the centre of the 10 x 8 um macro.
With its origin on the track grid and on a row, the macro's centre lies at
(83.624, 110.110) um, and the block is placed so that this point lands on the
sensor grid. The monitor has a 4 um keep-out inside the block that holds no
standard cells and no signal routing below M5. Its supply pins are on M8 and
are fed straight from the M9 straps above it.

6 Supplies and IR drop
----------------------

The block has one supply pair, VDD and VSS. M8 and M9 carry only power, and the
block's supply pins are its M9 straps. The grid has M6 and M7 straps over the
standard cells and the fake RAMs, and a RAM grid halo of 1 um (specification,
Section 11.1).

The chip's bump map is not fixed, so the block's IR analysis assumes a
staggered bump array, with 16 um pads on a 50 um pitch in x and in y for each
rail. The bump centres are listed below, in um from the block's southwest
corner. Every M9 strap of a rail that passes under one of its pads is fed every
4 um inside the pad (specification, Section 11.2).

======  ==========================  ==========================  =====  ===========
Rail    x                           y                           Bumps  Feed points
======  ==========================  ==========================  =====  ===========
VDD     12.5 + 50 i, i = 0 to 4     21.12 + 50 j, j = 0 to 3    20     180
VSS     37.5 + 50 i, i = 0 to 4     46.12 + 50 j, j = 0 to 2    15     120
======  ==========================  ==========================  =====  ===========

The chip's bump map must confirm this array. With other bump positions the IR
analysis must be run again from the new feed points.

The block's own static IR drop limit is 3% of the supply on each rail, counted
from these feed points, and 2% at the monitor's pins. The analysis runs at SS
in mode ``func`` with the workload's activity, 1.5 mW for each SRAM and 0.3 mW
for the monitor. The results are listed below. The block's power is 83.4 mW,
of which 65.8 mW is the fake RAMs' Liberty power plus the 1.5 mW for each SRAM
that the limits add, so the figures are estimates.

==================  ==================  ==========
Rail                Drop (estimate)     Limit
==================  ==================  ==========
VDD                 0.96%               3%
VSS                 1.61%               3%
Monitor pins        0.40%               2%
==================  ==================  ==========

The chip's drop to the bumps and along its mesh adds to the block's, so the
chip must budget its own share on top.

7 Clock
-------

The block has one clock, ``clk``, at the west edge. The port budgets count from
the mean clock arrival at the port registers, which is 353 ps at SS. The
block's Liberty view carries this insertion delay. The tree's figures are
listed below.

==============================  ==========  ==========
Figure                          Run r04     Limit
==============================  ==========  ==========
Clock skew                      70.4 ps     none
Port skew                       34.7 ps     44.45 ps
Clock pin slew at typical       59.3 ps     60 ps
Mean clock latency, SS          353 ps      none
==============================  ==========  ==========

The SRAM clock pins are taken off the tree during clock tree synthesis. Each
then gets a buffer of its own beside the pin, fed from the tap of the ungated
tree that brings it closest to 40 ps (SS) ahead of the registers that drive
the RAM's inputs. The measured lead is 27 to 86 ps at SS and 9 to 45 ps at FF
(estimate). This lead covers the macros' input hold and is inside the block,
so it needs no action at the chip. It shows in flat timing as SRAM clock pins
that are earlier than their neighbouring registers (specification,
Section 8.5).

8 Scan
------

The block has full scan with 16 chains. ``scan_en`` selects shift, and
``scan_in[15:0]`` and ``scan_out[15:0]`` are the chain ends on the north edge.
The chains hold at most 657 flip-flops each, against a limit of 1,300, and
shift at 5.0 ns in mode ``shift``, with 1.0 ns input and output delays. The
chain order follows the placement and is fixed in the routed netlist.
``scan_en`` must be 0 in functional operation.

9 Reset
-------

``rst_n`` is active low and asynchronous at the pin, and is synchronized inside
the block. It must be held low for at least 8 ``clk`` cycles with ``clk``
running. The block does not reset the sender on its input stream. After a reset
the block drops input beats until one with ``in_first`` = 1, so the sender can
resume at any packet boundary.

After a reset the active entry counts of all lanes are 0 and the monitor is
disabled. The chip must send a table write to every lane it uses, which may
have no payload when the tables were loaded before, and a monitor control
packet that sets the enable. The reset behaviour at the ports is specified in
the interface specification, Section 11.

10 Known limits
---------------

The block has the limits listed below.

* Every figure that rests on the fake RAM abstracts is an estimate. Their
  timing views are typical only and are derated by 10% in sign-off, and their
  power is their Liberty power plus 1.5 mW each. The RAM-path timing, the RAM
  clock lead, the hold buffer count and the IR drop are therefore estimates.
* The bump array of the IR analysis is assumed. The chip's bump map must
  confirm it (Section 6).
* The clock pin slew at typical (59.3 ps) has 0.7 ps of margin against 60 ps,
  and the port skew (34.7 ps) has 9.75 ps against 44.45 ps. Both moved with
  the placement between runs, so a change to the block's layout can take
  either over its limit.
* The sign-off DRC deck runs on 92 of the die's 456 windows, as sign-off
  samples it. The other windows were not checked.
* Hold repair added 3,857 buffers, against the 1,000 of the plan.
* The monitor views are written from the monitor's description, not from its
  layout or characterization.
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
