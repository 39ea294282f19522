..
   ============================================================================
   r02_first_signoff.rst : first full sign-off of the routed block
   ============================================================================

==========================================
Run r02: first full sign-off
==========================================

1 Run
=====

The netlist of run r01 (53,379 cells, four lanes) was laid out again with
BUFx16f in the clock tree and a buffer of its own at each fake RAM clock pin,
and the routed DEF and GDS went through one whole sign-off run
(``signoff run signoff/cbs.toml --out build/signoff/cbs -j 8``, 1,082 s). The
IR analysis took its feed points from the bumps of Section 3 of the run table.

The stage figures are listed below, read as in run r01.

================  ==========  ==========  =========  ==================================
Stage             WNS (ps)    TNS (ps)    Hold (ps)  Other
================  ==========  ==========  =========  ==================================
Clock tree        +16.1       0           +10.0      2,171 hold buffers
Global route      +20.4       0           +10.2      see run r01, Section 4
Detailed route    n/a         n/a         n/a        2 router violations (M4 spacing)
Final, extracted  +22.8       0           +6.8       flow's own extraction
Sign-off          +29.8       0           +6.8       24 checks pass, 5 fail
================  ==========  ==========  =========  ==================================

The clock checks passed: port skew 24.5 ps against 44.45 ps, clock skew
48.8 ps, and 39.7 ps of slew at the clock pins at typical against 60 ps.
The RAM clock pins came 25 to 80 ps (SS) ahead of the registers that drive
their inputs, except Gram banks 4 and 5 (26 and 10 ps after them).

2 Failures
==========

Sign-off failed five checks::

   FAIL  ir    drop/VDD: 6.2981 % (at most 3), 39.7 mV at u_gram_store.gen_bank[4].u_bank.u_ram
               drop/VSS: 6.6886 % (at most 3), 42.1 mV at u_gram_store.gen_bank[4].u_bank.u_ram
   FAIL  drc   gds/cells: 10984 cells differ between the GDS and the database:
               FILLER_111_2252 (FILLER_ASAP7_75t_SL) is not at its place in the GDS, ...
               and 30 rules that stock blocks do not break
   FAIL  lvs   the connections were not traced, since the cells differ
   FAIL  rtl   registers: 1303 of 10327 registers' next states differ from the RTL
   ERROR record  runs/signoff.csv has no row for cbs

**IR drop.** The drop was highest in the two bank rows (25 to 40 mV) and
lowest in the east column (1 to 4 mV). Total power was 93.9 mW, of which
75.1 mW was macro power, the fake RAMs' Liberty power and the 1.5 mW per
SRAM that the limits add. Over the banks the core's M6 straps had no vias up
to M8: the only way from M8 to M6 was the M5 to M8 stack at the core's M5
straps, which stop at the macros. The RAM current ran along M6 to the edge of
the bank.

**DRC and LVS.** The GDS merge placed each cell by the LEF files in the
KLayout technology, which held no SLVT LEF, because SLVT is read into the
database only at the clock tree. The SLVT cells were streamed unmirrored
(``r0`` for ``FS``), and the cell check and most of the rules failed on them.
Of the other rules, M6.W.2 (209 markers, M6 wider than 640 nm across) and
V7.M7.EN.1 (62) lie at the M5 to M8 via stacks of the grid, whose M6 and M7
pads take the full width of the M8 strap.

**RTL.** The netlist was synthesized from the committed RTL, while the
scorer's sources in the checkout were being changed. The check compares the
netlist with the checkout.

3 Fix
=====

The grid now has M7 straps (0.544 um, 8.64 um pitch) and joins each layer to
the next from M6 to M9, with cut pitches of 0.078 um (M6 to M8) and 0.114 um
(M8 to M9), in place of the M5 to M8 stack. The core's M6 straps over the
macros reach M8 through M7. The final stage reads the SLVT LEF into the
merge's technology (``CBS_STREAM``). The lane memories stand three M4 tracks
clear of the bank rows, which removes the two M4 spacing violations of the
router. The next run is made with ``--record``.
