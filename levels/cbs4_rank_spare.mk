# ============================================================================
# cbs4_rank_spare.mk : level setting of the spare-cell base
# ============================================================================
# cbs4_top with the patches of eco/rank_restriction applied to a copy of the
# sources, built in full through every stage with spare cells, on the
# outline, pins and settings of cbs4.

CBS_LEVEL          := cbs4_rank_spare
CBS_TOP            := cbs4_top
CBS_PREFIX         := u_cbs.
CBS_LANES          := 4
# W H in um: the outline of cbs4, kept for the same slot
CBS_OUTLINE        := 250.128 192.240
CBS_BUILD          := build/cbs4_rank_spare
CBS_CONFIG         := signoff/cbs4_rank_spare.toml
CBS_DESIGN         := designs/cbs4_rank_spare.json

# Patched sources, and the revision whose cases and netlist they share
CBS_ECO_PATCHES     := eco/rank_restriction/rtl.patch eco/rank_restriction/test.patch
CBS_ECO_SOURCE      := $(CBS_BUILD)/src
CBS_ECO_CASES_LEVEL := cbs4_rank_eco
CBS_RTL             := $(patsubst rtl/%,$(CBS_ECO_SOURCE)/rtl/%,rtl/cbs_pkg.sv \
                         $(filter-out rtl/cbs_pkg.sv rtl/cbs4_fast_top.sv rtl/cbs4_lp_top.sv,$(sort $(wildcard rtl/*.sv))))
# The level whose synthesized netlist this one must equal byte for byte
CBS_NETLIST_SAME_AS := cbs4_rank_eco

# Settings of cbs4
CBS_PERIOD         := 889
CBS_SYNTH_PERIOD   := 889
CBS_SCAN_OUT_BOUND := share
CBS_PLACE_REPAIR   := 0
CBS_PORT_SIZING    := none
CBS_PICTURE        := doc/cbs4_rank_spare_layout.png
CBS_RAM_LEAD       := 55

# Spare cells after global placement (flow/spares.tcl)
CBS_SPARES         := 1
CBS_SPARE_PICTURE  := doc/cbs4_rank_spare_spares.png
CBS_SPARE_LIST     := 1
