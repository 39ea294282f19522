# ============================================================================
# cbs_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# The level setting gives the period in ps (CBS_PERIOD): the flow's
# environment and the sign-off's mode variables both carry it.
if {![info exists ::env(CBS_PERIOD)]} {
  error "cbs_func.sdc: CBS_PERIOD, the level's functional period in ps, is not set"
}
set period $::env(CBS_PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Functional mode: scan_en is held low, so every flip-flop takes its D input
# and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/cbs_common.sdc

# ----------------------------------------------------------------------------
# Port budgets, against the registers' mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge: Gram and configuration stream
set west_inputs [get_ports {in_valid in_first in_last in_data[*]}]
set_input_delay  {*}$outside -max 356 $west_inputs
set_input_delay  {*}$outside -min 0   $west_inputs
set_output_delay {*}$outside -max 356 [get_ports in_ready]
set_output_delay {*}$outside -min 0   [get_ports in_ready]

# East edge: report stream
set_input_delay  {*}$outside -max 489 [get_ports rpt_ready]
set_input_delay  {*}$outside -min 0   [get_ports rpt_ready]
set_output_delay {*}$outside -max 489 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {rpt_valid rpt_data[*]}]

# South edge: monitor reading
set_output_delay {*}$outside -max 400 [get_ports {mon_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {mon_data[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The specification budgets the scan ports in shift mode only. In functional
# mode they carry nothing that is read, so they are bounded like asynchronous
# ports: half a cycle, and no hold check.
set_max_delay $half_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $half_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
