# ============================================================================
# cbs4_scale_eco.mk : level setting of the metal-only scale-check revision
# ============================================================================
# cbs4_top with the patches of eco/rank_restriction and eco/scale_check
# applied to a copy of the sources, made in the metal and via layers of the
# final database of cbs4_rank_spare.

CBS_LEVEL          := cbs4_scale_eco
CBS_TOP            := cbs4_top
CBS_PREFIX         := u_cbs.
CBS_LANES          := 4
CBS_OUTLINE        := 250.128 192.240
CBS_BUILD          := build/cbs4_scale_eco
CBS_CONFIG         := signoff/cbs4_scale_eco.toml
CBS_DESIGN         := designs/cbs4_scale_eco.json

# Start level, ECO method and patches, in the order they apply
CBS_ECO_BASE       := cbs4_rank_spare
CBS_ECO_FLOW       := scale_eco
CBS_ECO_PATCHES    := eco/rank_restriction/rtl.patch eco/rank_restriction/test.patch \
                      eco/scale_check/rtl.patch eco/scale_check/test.patch
CBS_ECO_SOURCE     := $(CBS_BUILD)/src
CBS_RTL            := $(patsubst rtl/%,$(CBS_ECO_SOURCE)/rtl/%,rtl/cbs_pkg.sv \
                        $(filter-out rtl/cbs_pkg.sv rtl/cbs4_fast_top.sv rtl/cbs4_lp_top.sv,$(sort $(wildcard rtl/*.sv))))

# Settings of cbs4, which the start database was built with
CBS_PERIOD         := 889
CBS_SYNTH_PERIOD   := 889
CBS_SCAN_OUT_BOUND := share
CBS_PLACE_REPAIR   := 0
CBS_PORT_SIZING    := none
CBS_PICTURE        := doc/cbs4_scale_eco_layout.png
CBS_RAM_LEAD       := 55

# Spares of the start database: hand-off list, and the used ones drawn
CBS_SPARE_LIST     := 1
CBS_SPARE_PICTURE  := doc/cbs4_scale_eco_spares.png
