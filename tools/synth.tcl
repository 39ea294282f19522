# ============================================================================
# synth.tcl : gatesyn synthesis of a level's top, flat, slow corner
# ============================================================================
# Run from the repository root, with the level's top module in CBS_TOP:
#   CBS_TOP=cbs_top gatesyn tools/synth.tcl OUT_DIR MONITOR_VIEW_DIR RTL_FILES...
# With CBS_UNITS=1 the units under the top stay modules, and only the cell
# count of each is written (unit_cells.rpt), for the size plan.

set out_dir      [lindex $argv 0]
set monitor_dir  [lindex $argv 1]
set rtl_files    [lrange $argv 2 end]
if {![info exists ::env(CBS_TOP)] || $::env(CBS_TOP) eq ""} {
  error "synth.tcl: CBS_TOP (the level's top module) is not set"
}
set top          $::env(CBS_TOP)
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT and RVT at SS, 0.63 V, 100 C. SLVT stays out of synthesis, so that the
# 35% limit on its share is left to timing repair in the layout.
foreach vt {R L} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}

# Macros last: the first library sets the units (ps, fF).
foreach ram {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$ram.lib
}
read_liberty $monitor_dir/margin_monitor_ss.lib

# DFFHQx4 has no scan twin, the scan cells come in at the floorplan, and the
# fractional drive strengths crowd the pins (the platform bars them too).
set_dont_use {*DFFHQx4* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_thread_count 8
read_rtl -top $top $rtl_files

set units [expr {[info exists ::env(CBS_UNITS)] && $::env(CBS_UNITS) eq "1"}]
if {$units} {
  set_keep_hierarchy {cbs_ingress cbs_gram_store cbs_lane cbs_sorter cbs_scorer cbs_report cbs_monitor_if}
}

# Registers keep their names and count, so that the netlist pairs with the
# RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/cbs_flow.sdc

# ----------------------------------------------------------------------------
# Register clock gates
# ----------------------------------------------------------------------------
# Only a level that names a gate cell (CBS_CLOCK_GATE) gets inferred gates.
# CBS_CLOCK_GATE_BITS gives the least and most register bits behind one gate,
# CBS_CLOCK_GATE_EXCEPT the registers that keep their enable multiplexers.
set gating [expr {[info exists ::env(CBS_CLOCK_GATE)] && $::env(CBS_CLOCK_GATE) ni {"" none}}]
if {$gating} {
  lassign [split $::env(CBS_CLOCK_GATE_BITS) :] least most
  set_clock_gating -cells $::env(CBS_CLOCK_GATE) -min_bits $least -max_bits $most \
    -except $::env(CBS_CLOCK_GATE_EXCEPT)
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
if {$units} {
  synthesize
  report_cell_usage > $out_dir/unit_cells.rpt
} else {
  synthesize -stages $out_dir/stages
  report_results
  report_cell_usage -flat > $out_dir/synth_cells.rpt
  report_estimate > $out_dir/synth_estimate.rpt
  write_netlist $out_dir/$top.v
  if {$gating} {
    write_hints $out_dir/hints
  }
}
