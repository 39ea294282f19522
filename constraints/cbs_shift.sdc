# ============================================================================
# cbs_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Shift mode: scan_en is held high, so every flip-flop takes SI and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/cbs_common.sdc

# ----------------------------------------------------------------------------
# Scan port budgets, against the registers' mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The specification budgets the stream and monitor ports in functional mode
# only. While the chains shift they carry nothing that is read, so they are
# bounded like asynchronous ports: half the shift period, and no hold check.
set functional_inputs  [get_ports {in_valid in_first in_last in_data[*] rpt_ready}]
set functional_outputs [get_ports {in_ready rpt_valid rpt_data[*] mon_data[*]}]
set_max_delay 2500 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 2500 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
