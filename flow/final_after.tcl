# ============================================================================
# final_after.tcl : extracted slack at each corner
# ============================================================================
# The final report reads its SPEF once, for one corner. Hold at FF is read
# here with the parasitics given to each corner, as sign-off reads them.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
