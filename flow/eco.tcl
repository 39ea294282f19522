# ============================================================================
# eco.tcl : timing and electrical ECO on the routed block
# ============================================================================
# Two steps, by CBS_ECO_STEP, on the database CBS_ECO_INPUT. "def" writes it
# as DEF for the sign-off extraction. "repair" times it in one sign-off mode
# (the constraints CBS_ECO_SDC) with that extraction at SS and FF, repairs
# what misses its margin, routes the changed nets and writes CBS_ECO_OUTPUT;
# with nothing to repair it writes the database unchanged. The flow's own
# constraints merge the modes and bound the scan outputs more loosely than
# mode func does, so the repair reads each mode's constraints in turn.

source $::env(SCRIPTS_DIR)/load.tcl

set step  $::env(CBS_ECO_STEP)
set input $::env(CBS_ECO_INPUT)

if {$step eq "def"} {
  load_design $input 5_1_grt.sdc
  write_def $::env(CBS_ECO_DEF)
  exit
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$input
set block [ord::get_db_block]

read_spef -corner slow $::env(CBS_ECO_SPEF_SS)
read_spef -corner fast $::env(CBS_ECO_SPEF_FF)

# The port budgets follow the registers' mean clock arrival only once the
# tree counts as built
set ::clock_tree_built 1
read_sdc $::env(CBS_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
puts "ECO mode: $::env(CBS_ECO_SDC)"

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# Setup is held to 5 ps at SS and hold to 5 ps at FF, on the extracted
# wires, beside the sign-off uncertainty that the constraints carry.
# Slew and capacitance are held to Liberty's and the constraints' limits.
set setup_margin 5.0
set hold_margin  5.0

proc report_state {label} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set slew  [sta::max_slew_violation_count]
  set cap   [sta::max_capacitance_violation_count]
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slew $cap]
  return [list $setup $hold $slew $cap]
}

lassign [report_state before] setup hold slew cap

# Masters of every instance, to list the changes
proc masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

if {$setup >= $setup_margin && $hold >= $hold_margin && $slew == 0 && $cap == 0} {
  puts "ECO edits: 0 (every margin met)"
  orfs_write_db $::env(RESULTS_DIR)/$::env(CBS_ECO_OUTPUT)
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The repairs may resize and buffer any cell: a locked cell is left as it
# is, and with every cell locked the repair made no edit
set before [masters]
remove_fillers
global_route -start_incremental
repair_design
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# Only new and resized cells move in legalization
set after [masters]
set changed {}
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    puts "ECO change: added $name ([dict get $after $name])"
    lappend changed $name
  } elseif {[dict get $before $name] ne [dict get $after $name]} {
    puts "ECO change: resized $name from [dict get $before $name] to [dict get $after $name]"
    lappend changed $name
  }
}
foreach name [dict keys $before] {
  if {![dict exists $after $name] && ![regexp {^(DECAP|FILLER)} [dict get $before $name]]} {
    puts "ECO change: removed $name ([dict get $before $name])"
  }
}
puts "ECO edits: [llength $changed] cells added or resized"

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved are routed again
set dirty {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
  }
}
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO nets routed again: [dict size $dirty]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_state after

orfs_write_db $::env(RESULTS_DIR)/$::env(CBS_ECO_OUTPUT)
