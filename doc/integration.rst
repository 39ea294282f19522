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

The first routed run at three lanes is still pending, so this revision gives
no layout figures. The README's table of targets against measured results
gives each figure with the run that made it.

2 Views handed over
-------------------

The repository's Makefile builds every view below from a clean checkout. None
of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - Modes and corners
   * - GDS
     - Routed block layout. The monitor is a cell reference to
       ``margin_monitor``, which the chip fills with the monitor's own layout.
     - one
   * - LEF
     - Block abstract with pins, obstructions and the M9 supply pins.
     - one
   * - Liberty
     - Block timing model, written one corner at a time.
     - slow (SS, 0.63 V, 100 C) and fast (FF)
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched.
     - one
   * - SPEF
     - Extracted parasitics of the routed block.
     - slow and fast
   * - SDC
     - Constraints of the block, one file for each mode.
     - ``func`` (889 ps) and ``shift`` (5.0 ns)
   * - Monitor views
     - LEF, Liberty and a behavioral Verilog model of ``margin_monitor``,
       written in this project from the monitor's description.
     - Liberty at slow and fast

3 Pins
------

The stream input, the clock and the reset are on the west edge, the report
stream on the east edge, ``mon_data`` on the south edge below the monitor, and
the scan ports on the north edge (specification, Section 9.5). The port
budgets of the interface specification, Section 2, assume that the chip's
paths to and from these pins fit the external delays given there. The report
stream has the largest external delay (489 ps), because the uplink control
encoder sits far from the block.

4 Monitor placement
-------------------

The chip's sensor grid fixes the monitor at 35% of the block's width and 60%
of its height from the southwest corner. This position is taken as the centre
of the 10 x 8 um macro. The block is therefore placed so that this point lands
on the sensor grid. The monitor has a 4 um keep-out inside the block that holds
no standard cells and no signal routing below M5. Its supply pins are on M8 and
are fed straight from the M9 straps above it.

5 Supplies and IR drop
----------------------

The block has one supply pair, VDD and VSS. M8 and M9 carry only power, and the
block is fed from the chip's M9 mesh at its M9 pins. The source coordinates used
in the block's IR analysis are listed in the specification, Section 11.3.

The block's own static IR drop limit is 3% of the supply on each rail, counted
from its M9 pins, and 2% at the monitor's pins. The chip's drop to those pins
adds to the block's, so the chip must budget its own share on top. The IR
analysis takes 1.5 mW for each SRAM and 0.3 mW for the monitor.

6 Clock
-------

The block has one clock, ``clk``, at the west edge. The port budgets count from
the mean clock arrival at the port registers, and the block's Liberty view
carries its clock insertion delay. The SRAM clock pins are joined to the
register tree about 40 ps ahead of the registers that drive their inputs,
which covers the macros' input hold. This offset is inside the block and needs
no action at the chip, but it shows in flat timing as SRAM clock pins that are
earlier than their neighbouring registers.

7 Scan
------

The block has full scan with 16 chains. ``scan_en`` selects shift, and
``scan_in[15:0]`` and ``scan_out[15:0]`` are the chain ends on the north edge.
Each chain holds at most 1,300 flip-flops and shifts at 5.0 ns in mode
``shift``, with 1.0 ns input and output delays. The chain order follows the
placement and is fixed in the routed netlist. ``scan_en`` must be 0 in
functional operation.

8 Reset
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

9 Known limits
--------------

The block has the limits listed below.

* Every figure that rests on the fake RAM abstracts is an estimate. Their
  timing views are typical only and are derated by 10% in sign-off.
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
