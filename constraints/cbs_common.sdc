# ============================================================================
# cbs_common.sdc : port environment, derates and crossings of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [get_ports *]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The fake RAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Half a functional cycle
# ----------------------------------------------------------------------------
# Bound of the asynchronous inputs in every mode, in whole ps: 444 at 889 ps,
# 400 at 800 ps. The shift mode takes the functional period from the level
# setting too.
if {![info exists ::env(CBS_PERIOD)]} {
  error "cbs_common.sdc: CBS_PERIOD, the level's functional period in ps, is not set"
}
set half_period [expr {$::env(CBS_PERIOD) / 2}]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# rst_n has no clock and enters the reset synchronizer u_reset_sync. Bound its
# wire to the first stage to half a cycle, so that the synchronizer alone
# resolves the release. A hold check has no meaning on an asynchronous input.
set_max_delay $half_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Monitor crossing
# ----------------------------------------------------------------------------
# The monitor's code and strobe change with its own ring oscillator, not with
# clk, and each bit enters its own two-flop synchronizer in u_monitor_if.
# Bound the path from the macro pins to the first stages, which keeps those
# wires short and alike for the 30 ps arrival spread. A hold check has no
# meaning across the crossing.
set monitor_outputs [get_pins {*u_margin_monitor/code[*] *u_margin_monitor/strobe}]
set_max_delay 100 -ignore_clock_latency -from $monitor_outputs
set_false_path -hold -from $monitor_outputs
