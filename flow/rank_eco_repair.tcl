# ============================================================================
# rank_eco_repair.tcl : timing repair of the patched block, start cells held
# ============================================================================
# Times the database CBS_ECO_INPUT in one sign-off mode (the constraints
# CBS_ECO_SDC) on the sign-off extraction at SS and FF, repairs it with every
# start cell and unchanged net held (CBS_ECO_NEW and CBS_ECO_NETS list the
# patch step's cells and nets), routes the changed nets and writes
# CBS_ECO_OUTPUT; with nothing to repair it writes the database unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CBS_ECO_INPUT)
set block [ord::get_db_block]
source [file join [file dirname [info script]] rank_eco_procs.tcl]

read_spef -corner slow $::env(CBS_ECO_SPEF_SS)
read_spef -corner fast $::env(CBS_ECO_SPEF_FF)
set ::clock_tree_built 1
read_sdc $::env(CBS_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
puts "ECO mode: $::env(CBS_ECO_SDC)"

set added {}
foreach name [split [string trim [read [open $::env(CBS_ECO_NEW)]]] "\n"] {
  dict set added $name 1
}
set changed_nets {}
foreach name [split [string trim [read [open $::env(CBS_ECO_NETS)]]] "\n"] {
  dict set changed_nets $name 1
}

# Setup is held to 5 ps at SS and hold to 5 ps at FF, as in the stage
# that closed the start block
set setup_margin 5.0
set hold_margin  5.0
proc report_state {label} {
  set state [list [worst_slack -max] [worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $label {*}$state]
  return $state
}
lassign [report_state before] setup hold slew cap
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/rank_eco_[file rootname [file tail $::env(CBS_ECO_SDC)]]_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/rank_eco_[file rootname [file tail $::env(CBS_ECO_SDC)]]_setup.rpt

# Start cells and the nets between them are held, so that the repair sizes
# only new cells and buffers only changed nets
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![is_fill $inst]} {
    lappend held_cells [sta::find_instance [$inst getName]]
  }
}
set_dont_touch $held_cells
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL"} { lappend held_nets $sta_net }
  }
}
set_dont_touch $held_nets
set held_cells [llength $held_cells]
set held_nets [llength $held_nets]
puts "ECO held: $held_cells start cells, $held_nets unchanged nets"

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
if {$setup >= $setup_margin && $hold >= $hold_margin && $slew == 0 && $cap == 0} {
  puts "ECO edits: 0 (every margin met)"
  orfs_write_db $::env(RESULTS_DIR)/$::env(CBS_ECO_OUTPUT)
  exit
}

remove_fillers
global_route -start_incremental
repair_design
if {$setup < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
if {$hold < $hold_margin} { repair_timing -hold -hold_margin $hold_margin }

# Start cells on paths that still miss take SLVT, the only edit allowed on
# a start cell. The twin has the same footprint and pins, so nothing
# moves and no wire changes. Registers and the clock tree keep theirs.
for {set round 0} {$round < 5 && [worst_slack -max] < $setup_margin} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
      if {$inst eq "NULL" || [dict exists $added [$inst getName]] || [is_storage $inst]} continue
      if {[regexp {^(clkbuf|clkload|clknet)} [$inst getName]]} continue
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem vt]} continue
      $inst setDoNotTouch 0
      $inst swapMaster [master_of ${stem}SL]
      $inst setDoNotTouch 1
      incr swapped
    }
  }
  puts [format "ECO threshold swap round %d: %d start cells to SLVT, setup %.1f ps" $round $swapped [worst_slack -max]]
  if {$swapped == 0} break
}

# A start cell may only change its threshold voltage, to the same footprint
set moved {}
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    puts "ECO change: added $name ($master)"
    lappend moved $inst
  } elseif {[dict get $before $name] ne $master} {
    if {[dict exists $added $name]} {
      puts "ECO change: resized $name to $master"
      lappend moved $inst
    } elseif {[regsub {_(R|L|SL)$} [dict get $before $name] {}] eq [regsub {_(R|L|SL)$} $master {}]} {
      puts "ECO change: threshold voltage of start cell $name from [dict get $before $name] to $master"
      incr swaps
    } else {
      utl::error FLW 951 "start cell $name was resized from [dict get $before $name] to $master"
    }
  }
}
puts "ECO edits: [expr {[llength $moved] + $swaps}] cells added or resized, $swaps of them start cells to another threshold voltage"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

foreach inst $moved {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
foreach name [dict keys $::dirty] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO nets routed again: [dict size $::dirty]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_rank_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_state after
orfs_write_db $::env(RESULTS_DIR)/$::env(CBS_ECO_OUTPUT)
