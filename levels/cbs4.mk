# ============================================================================
# cbs4.mk : level setting of cbs4, the four-lane derivative
# ============================================================================
# cbs_top at LANES = 4, held by the wrapper cbs4_top as instance u_cbs.

CBS_LEVEL          := cbs4
CBS_TOP            := cbs4_top
CBS_PREFIX         := u_cbs.
CBS_LANES          := 4
# W H in um: the floorplan rule for the four-lane netlist (W = 1.3 H at 53%),
# fixed for the derivative and held by the die-area goal of its limits
CBS_OUTLINE        := 250.128 192.240
CBS_BUILD          := build/cbs4
CBS_CONFIG         := signoff/cbs4.toml
CBS_DESIGN         := designs/cbs4.json
CBS_RTL            := rtl/cbs_pkg.sv $(filter-out rtl/cbs_pkg.sv rtl/cbs4_fast_top.sv rtl/cbs4_lp_top.sv,$(sort $(wildcard rtl/*.sv)))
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
CBS_PICTURE        := doc/cbs4_layout.png
# RAM clock lead at SS, in ps. At 40 ps the leads at FF came out at 5.9 to
# 33 ps, short of the fake RAMs' input hold, and 242 hold buffers went to
# the RAM inputs. A longer lead moves hold buffers onto the RAM outputs'
# paths instead: 40, 55, 70 and 85 ps gave 1,043, 939, 942 and 958 in all
# (run r12), and RAM input setup had 135 ps to spare at SS.
CBS_RAM_LEAD       := 55
