# ============================================================================
# cbs4_rank_eco.mk : level setting of the rank restriction revision
# ============================================================================
# cbs4_top with the patches of eco/rank_restriction applied to a copy of the
# sources, made as a functional ECO on the final database of cbs4.

CBS_LEVEL          := cbs4_rank_eco
CBS_TOP            := cbs4_top
CBS_PREFIX         := u_cbs.
CBS_LANES          := 4
CBS_OUTLINE        := 250.128 192.240
CBS_BUILD          := build/cbs4_rank_eco
CBS_CONFIG         := signoff/cbs4_rank_eco.toml
CBS_DESIGN         := designs/cbs4_rank_eco.json

# Start level and patches
CBS_ECO_BASE       := cbs4
CBS_ECO_PATCHES    := eco/rank_restriction/rtl.patch eco/rank_restriction/test.patch
CBS_ECO_SOURCE     := $(CBS_BUILD)/src
CBS_RTL            := $(patsubst rtl/%,$(CBS_ECO_SOURCE)/rtl/%,rtl/cbs_pkg.sv \
                        $(filter-out rtl/cbs_pkg.sv rtl/cbs4_fast_top.sv rtl/cbs4_lp_top.sv,$(sort $(wildcard rtl/*.sv))))

# Settings of cbs4, which the start database was built with
CBS_PERIOD         := 889
CBS_SYNTH_PERIOD   := 889
CBS_SCAN_OUT_BOUND := share
CBS_PLACE_REPAIR   := 0
CBS_PORT_SIZING    := none
CBS_PICTURE        := doc/cbs4_rank_eco_layout.png
CBS_RAM_LEAD       := 55
