# ============================================================================
# grt_before.tcl : global routing capacity of M5 to M7
# ============================================================================
# The platform takes 25% off every layer's tracks, on top of the supply
# straps and macro obstructions that the router already deducts (9% of the
# M5 tracks, 16% of M6 and 17% of M7 in this grid). On M2 to M4 the 25% pays
# for pin access. M5 to M7 hold no cell pins: what the router does not count
# there is the landing of vias that pass through, and run r04's detailed
# route had 69,214 such landings on M5, 50,391 on M6 and 20,386 on M7,
# about 1% of each layer's track length at two pitches each. These layers
# keep 10%, which leaves room for detours as well.
set_global_routing_layer_adjustment M5-M7 0.10
