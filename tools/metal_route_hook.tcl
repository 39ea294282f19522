# ============================================================================
# metal_route_hook.tcl : router options of the metal-only routing step
# ============================================================================

# Antennas are cured by metal bridges alone, so that no cell is added. The
# session reads no Liberty, so it routes without timing.
set metal_route_options {-bridge_antennas -no_timing}

# Opens, dead ends and rings of the routed nets
proc metal_wiring_faults {} {
  return [check_wiring]
}
