..
   ============================================================================
   r06_eco_stage.rst : ECO stage added, scan outputs traced
   ============================================================================

==========================================
Run r06: ECO stage and scan port ends
==========================================

1 Changes
=========

The ECO stage was added between routing and the final stage (``make eco``,
``flow/eco.tcl``). It writes the routed, filled block as DEF, runs the
sign-off extraction on it (``signoff run --only parasitics -D
layout=build/cbs/eco``), reads the SS and FF parasitics, and repairs setup
and hold to 5 ps and slew and capacitance to their limits. It then routes the
changed nets and writes ``5_route.odb``. Every added, resized or removed
cell is listed in its log. On this run it read::

   ECO before: setup 26.7 ps, hold 11.7 ps, 0 slew and 0 capacitance violations
   ECO edits: 0 (every margin met)

Each chain now ends at the flip-flop nearest its ``scan_out`` port and starts
at the one nearest its ``scan_in`` port, because the scan ports are bounded
in mode ``func`` too (444 ps). Timing repair was set not to rebuild logic
cones (``SKIP_PIN_SWAP``), on the suspicion of run r05.

2 Result
========

The sign-off (``make signoff``, 11.5 minutes to the end of ``signoff-full``)
failed as run r05 had, with the same eight registers::

   FAIL  equiv   fail registers: 8 of 10507 registers' next states differ from the synthesised netlist
   FAIL  slack   fail output_setup/func/SS: -0.006668 ns, u_gram_store.bank_we_q[1]$_DFF_P_/QN to scan_out[2]
   FAIL  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: rpt_ready
   SIGNOFF FAIL cbs: 21 passed; failed: gatesim, equiv, rtl, power, ir, slack, electrical, record

The final netlist held no rebuilt cone, so the cone rebuilding was not the
cause. The re-stitch found each chain's end by walking back from the
``scan_out`` port through repeaters. Timing repair had put one chain's scan
output behind an inverter that also drove logic, and the re-stitch moved
that inverter's input to the chain's new last flip-flop. The inverter fed
the eight registers. The walk now stops at a net that other loads share and
keeps the polarity with an inverter of its own (``flow/scan_restitch.tcl``),
and in a trial layout the equivalence and RTL checks passed.

``rpt_ready`` had lost its buffer already in global placement, after port
buffering, and the scan output path to ``scan_out[2]`` missed its bound by
6.7 ps. ``SKIP_PIN_SWAP`` was kept: without rebuilt cones the equivalence
check took 107 s instead of 287 s, and setup still closed in the next run.

Run r07 overwrote this run's timing reports, so no listing of worst paths is
kept beyond the failing path above.
