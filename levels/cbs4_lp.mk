# ============================================================================
# cbs4_lp.mk : level setting of cbs4_lp, the low-power grade
# ============================================================================
# cbs_top at LANES = 4 with the macro clock gates on, held by the wrapper
# cbs4_lp_top as instance u_cbs, and register clock gates inferred by
# synthesis. Ports, pins, macros, clock and outline are those of cbs4.

CBS_LEVEL          := cbs4_lp
CBS_TOP            := cbs4_lp_top
CBS_PREFIX         := u_cbs.
CBS_LANES          := 4
# W H in um: the outline of cbs4, which the floorplan rule also gives for
# this netlist, so that the grade fits the same slot
CBS_OUTLINE        := 250.128 192.240
CBS_BUILD          := build/cbs4_lp
CBS_CONFIG         := signoff/cbs4_lp.toml
CBS_DESIGN         := designs/cbs4_lp.json
CBS_RTL            := rtl/cbs_pkg.sv $(filter-out rtl/cbs_pkg.sv rtl/cbs4_top.sv rtl/cbs4_fast_top.sv,$(sort $(wildcard rtl/*.sv)))
# Functional period and the period that synthesis maps for, in ps
CBS_PERIOD         := 889
CBS_SYNTH_PERIOD   := 889
# Register clock gates: the cell, the least and most register bits behind
# one gate, and the registers that keep their enable multiplexers. The port
# registers (both skids) and the monitor interface stay on the ungated tree,
# so that port skew and the code bits' spread are those of cbs4. ICGx1
# reaches 60 ps of slew at TT at about eight flip-flops.
CBS_CLOCK_GATE        := ICGx1_ASAP7_75t_R
CBS_CLOCK_GATE_BITS   := 4:8
CBS_CLOCK_GATE_EXCEPT := u_cbs.u_ingress.u_input_skid.* u_cbs.u_report.u_output_skid.* u_cbs.u_monitor_if.*
# The layout times the scan outputs against the shift share of the period
# (share), as released, or against their functional bound (func)
CBS_SCAN_OUT_BOUND := share
# Timing repair with SLVT at placement (1), or from the clock tree on (0)
CBS_PLACE_REPAIR   := 0
# Ports whose kept buffer is sized for its fan-out in the tree step, or none
CBS_PORT_SIZING    := none
CBS_PICTURE        := doc/cbs4_lp_units.png
# The final layout with the macro gates and the register gates marked
CBS_GATE_PICTURE   := doc/cbs4_lp_layout.png
# Every pin at the layer and centre that it has in cbs4's final DEF, from
# the committed pin table of that layout
CBS_PINS_OF        := doc/pins_cbs4.rst
# RAM clock lead at SS, in ps: that of cbs4, kept at the macro pin behind
# the macro's clock gate
CBS_RAM_LEAD       := 55
# Each macro's clock gate is resized to this cell in the tree step: about
# 53 ps of slew at TT and 84 ps at SS on the 25 fF clock pin and its short
# wire, where ICGx1 gives 385 ps at SS
CBS_RAM_GATE       := ICGx5_ASAP7_75t_R
# Skew limit of the tree builder, in ps. At the 30 ps of the other levels
# the builder balanced the inferred gates' groups with 1,227 buffers and
# 5.94 mW of clock tree power, which missed the cells' power goal; at 40 ps
# it builds 769, with 38.7 ps of skew (run r19)
CBS_CTS_MAX_SKEW   := 40
# CI: lock, design and bench, the flow through placement with the proof and
# the early sign-off, and the lock-step and macro duty runs with their bad
# inputs. Mutants and coverage of the grade's RTL run in make signoff.
CBS_CI_TARGETS     := front-bench ci-flow lockstep lockstep-bad macro-duty macro-duty-bad
