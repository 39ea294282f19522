// ============================================================================
// margin_monitor_stim_pkg.sv : testbench controls of the monitor model
// ============================================================================
`timescale 1ns/1ps

package cbs_monitor_stim;

  // --------------------------------------------------------------------------
  // Sample timing
  // --------------------------------------------------------------------------
  // A period of zero takes the period from trim (4000 ps + 50 ps per step).
  int unsigned period_ps   = 0;

  // --------------------------------------------------------------------------
  // Count sequence
  // --------------------------------------------------------------------------
  // The first sample after enable rises carries start_count. Every later
  // sample adds 1 + jump, so a nonzero jump changes several code bits at once.
  logic [11:0] start_count = 12'd0;
  logic [11:0] jump        = 12'd0;

  // --------------------------------------------------------------------------
  // Late code bits
  // --------------------------------------------------------------------------
  // Bits set in late_mask change late_ps after the strobe edge instead of
  // before it.
  logic [11:0] late_mask   = 12'd0;
  int unsigned late_ps     = 0;

  // --------------------------------------------------------------------------
  // Strobe hold
  // --------------------------------------------------------------------------
  // While freeze is set and enable is 1, strobe is 1 and no sample is taken.
  // Hold it for at least one sample period, or its release can show as an
  // extra strobe edge.
  bit          freeze      = 1'b0;

endpackage
