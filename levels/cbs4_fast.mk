# ============================================================================
# cbs4_fast.mk : level setting of cbs4_fast, the 1.25 GHz grade
# ============================================================================
# cbs_top at LANES = 4, held by the wrapper cbs4_fast_top as instance u_cbs:
# the netlist, macros, pins and outline of cbs4, closed at 800 ps.

CBS_LEVEL          := cbs4_fast
CBS_TOP            := cbs4_fast_top
CBS_PREFIX         := u_cbs.
CBS_LANES          := 4
# W H in um: the outline of cbs4, so that either grade fits the same slot
CBS_OUTLINE        := 250.128 192.240
CBS_BUILD          := build/cbs4_fast
CBS_CONFIG         := signoff/cbs4_fast.toml
CBS_DESIGN         := designs/cbs4_fast.json
CBS_RTL            := rtl/cbs_pkg.sv $(filter-out rtl/cbs_pkg.sv rtl/cbs4_top.sv rtl/cbs4_lp_top.sv,$(sort $(wildcard rtl/*.sv)))
# Functional period and the period that synthesis maps for, in ps. Synthesis
# stays at 889 ps: mapped at 800 ps, the netlist would grow past the
# outline's next height step, about 98 um2 of scan-swapped cell area above
# cbs4's, and miss the slot.
CBS_PERIOD         := 800
CBS_SYNTH_PERIOD   := 889
# The level whose synthesized netlist this one must equal, top name aside
CBS_NETLIST_OF     := cbs4
# The layout times the scan outputs against the shift share of the period
# (share), as released, or against their functional bound (func)
CBS_SCAN_OUT_BOUND := func
# Timing repair with SLVT at placement (1), or from the clock tree on (0)
CBS_PLACE_REPAIR   := 1
# Ports whose kept buffer is sized for its fan-out in the tree step, or none
CBS_PORT_SIZING    := rpt_ready in_valid
CBS_PICTURE        := doc/cbs4_fast_layout.png
# RAM clock lead at SS, in ps: that of cbs4
CBS_RAM_LEAD       := 55
