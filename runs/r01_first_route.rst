..
   ============================================================================
   r01_first_route.rst : first routed layout and its port skew miss
   ============================================================================

==========================================
Run r01: first routed layout
==========================================

1 Run
=====

The synthesized netlist of 53,379 cells was taken through the clock tree,
global and detailed routing and the final report, and its routed DEF was
signed off for timing alone (``signoff run signoff/cbs.toml --only
slack,electrical,clocks,sdc,constrained``). The tree was built from BUFx4f,
BUFx8 and BUFx12f with a skew limit of 30 ps. Each fake RAM clock pin was
joined to the input net of the leaf buffer nearest to it.

The stage figures are listed below. Placement slack is taken with ideal
clocks, the clock tree and global route figures with estimated wires and the
sign-off figures with extracted wires. Hold is read at FF and setup at SS.

================  ==========  ==========  =========  ==================================
Stage             WNS (ps)    TNS (ps)    Hold (ps)  Other
================  ==========  ==========  =========  ==================================
Placement         -109.4      -11,172.9   n/a        ideal clocks
Clock tree        +15.4       0           +9.9       4,575 hold buffers
Global route      +19.2       0           +10.2      overflow, see Section 3
Detailed route    n/a         n/a         n/a        2 router violations (M4 spacing)
Sign-off          +1.3        0           +9.3       port skew 75 ps at SS (fail)
================  ==========  ==========  =========  ==================================

2 Failures
==========

Sign-off failed ``clocks`` on the port registers' skew, against a limit of
5% of the period (44.45 ps) from the mean register arrival::

   fail port_skew/func/SS/clk 0.075025 ns (at most 0.04445),
        u_ingress.u_input_skid.out_valid_q$_DFFE_PP_/CLK at 0.4592, mean 0.3841;
        96 of 411 port registers over
   fail port_skew/func/TT/clk 0.047099 ns (at most 0.04445), ... 6 of 411 port registers over

The late port registers are the input skid buffer's, on leaves 60 to 62 and
207. Their clock path shows the last two levels of the tree, a BUFx8 that
drives eight leaf buffers over 62.5 fF of wire (90 ps) and a BUFx8 leaf
(88 ps)::

   8   62.5   90.0  386.2 ^ clkbuf_5_2__f_clk/Y (BUFx8_ASAP7_75t_R)
  33   20.3   87.6  481.7 ^ clkbuf_leaf_62_clk/Y (BUFx8_ASAP7_75t_R)

The tree builder reported 14.6 ps of skew. It prices clock trunks by the
layers that they will be routed on and underrated these nets. With the
estimated wires of the clock tree stage, the port registers lay between 391
and 395 ps. With the global routes they lay between 404 and 497 ps, so the
spread was already there before detailed routing.

The RAM clock pins were not ahead of their registers. The pin of Gram bank 5
came 114 ps after the registers at FF, through 113 ps of wire from the BUFx4f
that drove the chosen leaf buffer's input net.

3 Fix
=====

BUFx16f was added to the tree's buffer list. A trial of the clock tree and
global route with it put the port registers between 381 and 420 ps on the
global routes, a spread of 40 ps against 93 ps before. Repairing the routed
tree with the layout tool's own tree repair was tried on the global routes
and rejected: it cut the tree's skew from 200 to 123 ps but left setup at
-71.6 ps and hold at -16.0 ps.

Each RAM clock pin now gets a BUFx4f of its own, placed beside the pin and fed
from the tap of the ungated tree whose arrival brings the pin closest to 40 ps
(SS) ahead of the registers that drive the RAM's inputs. The measured delay
of each round picks the tap of the next, and the best of four rounds is kept.
Run r02 carries both changes.

4 Open
======

The global route exceeded the derated capacity of 2,589 gcell edges by 2,626
tracks, nearly all on M6 at the edges of the monitor's keep-out, where the
lanes' wires cross over it. Every such edge still had free tracks, and the
detailed router closed them. The two M4 spacing violations lie along the top
edge of the south bank row and the bottom edge of the north row, at x 148 to
165 um, where the router reports wires hemmed in by the macro obstructions.
