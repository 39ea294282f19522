# ============================================================================
# cbs.mk : level setting of cbs, the three-lane block (release 1.0 values)
# ============================================================================
# Every script takes these values from the environment that the Makefile
# exports (make LEVEL=cbs, the default). Nothing has a default of its own:
# a script that finds one of them unset stops.

CBS_LEVEL          := cbs
CBS_TOP            := cbs_top
# Flat instance names of the block's units carry this prefix
CBS_PREFIX         := 
CBS_LANES          := 3
# W H in um, frozen at RTL freeze: what the floorplan rule gave for the
# three-lane netlist (W = 1.3 H at 53%)
CBS_OUTLINE        := 238.896 183.600
CBS_BUILD          := build/cbs
CBS_CONFIG         := signoff/cbs.toml
CBS_DESIGN         := design.json
CBS_RTL            := rtl/cbs_pkg.sv $(filter-out rtl/cbs_pkg.sv rtl/cbs4_top.sv rtl/cbs4_fast_top.sv rtl/cbs4_lp_top.sv,$(sort $(wildcard rtl/*.sv)))
# Functional period and the period that synthesis maps for, in ps
CBS_PERIOD         := 889
CBS_SYNTH_PERIOD   := 889
# The layout times the scan outputs against the shift share of the period
# (share), as released, or against their functional bound (func)
CBS_SCAN_OUT_BOUND := share
# Timing repair with SLVT at placement (1), or from the clock tree on (0)
CBS_PLACE_REPAIR   := 0
# Ports whose kept buffer is sized for its fan-out in the tree step, or none
CBS_PORT_SIZING    := none
CBS_PICTURE        := doc/cbs_layout.png
# RAM clock pins lead the registers that drive their inputs by this much at
# SS, in ps
CBS_RAM_LEAD       := 40
