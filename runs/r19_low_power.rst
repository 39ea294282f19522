..
   ============================================================================
   r19_low_power.rst : low-power grade cbs4_lp built and signed off
   ============================================================================

=================================================
Run r19: cbs4_lp, the low-power grade
=================================================

1 Run
=====

Run r19 built the low-power grade ``cbs4_lp`` (specification Section 17)
from its RTL to GDS with the flow of commit d8ec424 at eight threads, and
signed it off with ``--record``::

   SIGNOFF PASS cbs4_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals power_mw       49.538 (at most 55)
   goals cell_power_mw  17.634 (at most 19.5)
   goals die_area_um2   48085 (at most 48085)

The synthesized netlist (sha256 a80e206f) has 48,356 cells, with 444
inferred and 29 instantiated clock gates. The final DEF is d2d800db. The
views were written and read back (``views-check: PASS``), and every own
check passed: the scan shift through 16 chains of at most 782 flip-flops,
the four-state run, the strobe latency (4 edges plus 1), the monitor code
spread (4.56 ps), the monitor pin drop (0.41%), the SLVT share (5.54%) and
the outline (ratio 1.301, 53.62% at placement).

2 Layouts before the signed-off one
===================================

Four layouts of the grade's netlist were built, each taken to the sign-off.
The figures are listed below.

======  ==========================================  ========  ========  ===========  ==========
Layout  Change                                      Setup     Power     Cell power   Tree cells
======  ==========================================  ========  ========  ===========  ==========
1       first layout, pins from the pin placer      +16.6 ps  49.79 mW  17.88 mW     925
2       pins at ``cbs4``'s positions                n/a       n/a       n/a          1,243
3       macro branch drivers BUFx16f                +16.4 ps  51.66 mW  19.76 mW     1,243
4       tree builder skew limit 40 ps (r19)         +19.7 ps  49.54 mW  17.63 mW     785
======  ==========================================  ========  ========  ===========  ==========

The first layout passed every check but the record, with the pins where
the pin placer put them. The pins of ``cbs4`` have to hold at the grade,
since both fit one slot, and 225 of its 249 signal pins lay elsewhere, so
``flow/pins.tcl`` now places every pin at its centre in ``cbs4``'s pin
table (``CBS_PINS_OF``). Layout 2 was not signed off after the tree step,
where three macros led their drivers by only 17.3 to 29.3 ps at SS: the macro gate is
slower than the pin buffer that it replaces, and no tap near those macros
arrived early enough for the branch's BUFx8 driver over the long feed wire.
With BUFx16f drivers (layout 3) every macro led by 37.6 to 63.4 ps.

Layout 3 missed the cells' power goal::

   FAIL  goals        3 of 4 items passed
           fail cell_power_mw: 19.759 (at most 19.5)

The power split showed the cause: the register tree had grown from 925 to
1,243 buffers and from 4.09 to 5.94 mW, while every other class stayed
within 0.04 mW. With the pins of ``cbs4`` the tree builder balanced the 457
register gates' groups against the rest within its 30 ps skew limit by
adding 294 buffers above the leaves, against 74 in a tree step of the
same netlist with the pin placer's pins. At a
skew limit of 40 ps for this level (``CBS_CTS_MAX_SKEW``) the builder made
769 buffers with 38.7 ps of skew, and layout 4 met both goals, with setup
at +19.7 ps. The limit of 30 ps stays for the other levels.

3 Power
=======

The power split of the sustained workload at SS (``make power-split``) is
listed below beside that of ``cbs4``'s release 1.4 sign-off. All figures
rest on the fake RAM abstracts and are estimates.

=======================================  ==================  ==================
Part                                     cbs4                cbs4_lp, r19
=======================================  ==================  ==================
SRAM clock pins                          48.41 mW            5.41 mW
SRAM fixed, other pins and leakage       26.31 mW            26.19 mW
Monitor                                  0.30 mW             0.30 mW
Flip-flops, gated                        0.04 mW (3,552)     0.40 mW (6,684)
Flip-flops, ungated                      11.13 mW (8,945)    7.84 mW (5,822)
Clock gates                              0.00 mW (13)        0.21 mW (473)
Clock buffers and RAM branch drivers     4.46 mW (613)       3.90 mW (785)
Other logic, hold buffers included       5.68 mW             5.28 mW
Hold buffers                             0.02 mW (939)       0.05 mW (1,030)
Total, ``power_mw``                      96.35 mW            49.54 mW
Cells, ``cell_power_mw``                 21.32 mW            17.63 mW
=======================================  ==================  ==================

The macros' clock duty equals the duty of their ``ce_in`` for the banks
(0.07%) and the tables (40.2%), and is 4.4% against 4.3% for the lists.
The cells saved 3.69 mW, more than the plan's 2.8 mW less 0.3 mW for the
gates, because the 16 RAM pin buffers went and the gated macro clock pins
load their nets only in the open cycles.

4 Timing by class
=================

The worst setup slack of each class at SS in ``func`` (``make reports``,
``class-paths``) is listed below. No endpoint fails in either mode.

==============================  ==========
Class                           r19
==============================  ==========
Scorer core                     +19.7 ps
Lane column                     +20.9 ps
Ingress partial sums            +25.4 ps
Lane log2                       +26.7 ps
Lane SNR                        +28.2 ps
Sorter merge                    +48.3 ps
Lane, other (gate enables)      +53.1 ps
Inferred gate enables           +53.5 ps
Report skid from ``rpt_ready``  +57.0 ps
==============================  ==========

The 16 table and list enable registers and the 444 inferred gates' enables
have more than 50 ps to spare. Hold at FF is +10.9 ps. The port skew in
``func`` is 11.6 ps at SS (limit 44.45 ps) and the clock slew at TT
41.5 ps (limit 60 ps). The 1,030 hold buffers are 653 on functional paths,
204 at RAM inputs and 173 on scan shift paths, none at the ports.

5 What failed or went unchecked
===============================

* The RAM clock lead of 55 ps at SS is not met at Gram banks 0, 1, 4 and 5,
  which lead their drivers by 14.3, 22.4, 12.9 and 22.6 ps at SS (-0.7 to
  5.7 ps at FF). In layout 3, with the skew limit of 30 ps, every macro led
  by at least 37.6 ps; the shorter tree of the 40 ps limit leaves no tap
  early enough near those banks. Their inputs' hold is met by hold
  buffers, and the sign-off's hold check passes.
* The placement estimate of power (``make power-estimate``) was calibrated
  on ``cbs4`` (94.75 mW against 96.35 mW) but not run on these layouts,
  whose sign-off took 17 minutes and gave the power directly.
* Two mutants of the sign-off's draw (8 and 98) widen a superset term of
  the lists' clock enables; they change no output, so no bench catches
  them.
