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
# shift mode (20%).
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 178 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 178 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
