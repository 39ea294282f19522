# ============================================================================
# views.tcl : hand-off views of the routed block
# ============================================================================
# One session writes the abstract, another each mode's constraints, and one
# each corner's timing model with that corner alone loaded (CORNERS), since
# a model written with both loaded takes the slow clock-to-output at FF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set output $::env(CBS_HANDOFF)
set view   $::env(CBS_VIEW)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output/cbs_top.lef
  exit
}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# The mode's constraints are read against the built tree, so the written
# file holds the port budgets with their reference registers resolved.
set ::clock_tree_built 1
if {$view eq "sdc"} {
  set mode $::env(CBS_MODE)
  read_sdc $::env(CBS_ROOT)/constraints/cbs_$mode.sdc
  write_sdc -no_timestamp $output/cbs_top_$mode.sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# The chip gives the ports their drivers. The block's own driving cell is
# left out, because the model would count its delay into every input arc.
proc set_driving_cell {args} {}
read_sdc $::env(CBS_ROOT)/constraints/cbs_func.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name cbs_top_$corner $output/cbs_top_$corner.lib
