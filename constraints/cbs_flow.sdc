# ============================================================================
# cbs_flow.sdc : layout constraints, functional mode with scan free
# ============================================================================

source constraints/cbs_func.sdc

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The layout leaves scan_en free, so that it times and repairs the shift
# paths (QN to SI) together with the functional ones. The scan ports lose the
# bounds of functional mode and get the share of the period that they have in
# shift mode (20%, 178 ps at 889 ps).
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

set scan_share [expr {round(0.2 * $period)}]
set_input_delay  {*}$outside -max $scan_share [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0           [get_ports {scan_en scan_in[*]}]

# The last flip-flop of a chain drives its scan output in functional mode too,
# where the output is bounded to half a cycle from the flip-flop's clock pin.
# Where the level asks for it (CBS_SCAN_OUT_BOUND = func), the layout times
# the scan outputs against that bound, which is tighter than the shift share.
# The released levels keep the shift share, so that their layouts stay as
# released.
if {![info exists ::env(CBS_SCAN_OUT_BOUND)] || $::env(CBS_SCAN_OUT_BOUND) ni {share func}} {
  error "cbs_flow.sdc: CBS_SCAN_OUT_BOUND must be share or func"
}
if {$::env(CBS_SCAN_OUT_BOUND) eq "func"} {
  set_max_delay $half_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
} else {
  set_output_delay {*}$outside -max $scan_share [get_ports {scan_out[*]}]
}
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
