# ============================================================================
# placed.tcl : checks on the placed layout, then DEF and netlist
# ============================================================================
# The placement fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin. CBS_CONSTRAINTS
# names the constraint files, read in turn; a session takes one mode, since
# the constraints of one mode would cover the gaps of another. The DEF and
# the netlist are written, to CBS_PLACED, only when every check passes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set output $::env(CBS_PLACED)
set faults {}
set constraint_files $::env(CBS_CONSTRAINTS)

# CBS_PLACED_FAULTS may name a script that plants faults in the layout and
# the constraint list (tests/cases/layout/placed_faults.tcl).
if {[info exists ::env(CBS_PLACED_FAULTS)] && $::env(CBS_PLACED_FAULTS) ne ""} {
  source $::env(CBS_PLACED_FAULTS)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every object query of the committed constraints must find something. The
# queries are wrapped for the reading only; an empty result is a fault.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query cbs_$query
  proc $query {args} "
    set found \[cbs_$query {*}\$args\]
    if {\[llength \$found\] == 0} { lappend ::unmatched \"$query \$args\" }
    return \$found
  "
}

foreach constraints $constraint_files {
  set mode [file tail $constraints]
  set ::unmatched {}
  read_sdc $constraints
  foreach query $::unmatched {
    lappend faults "$mode: $query matches nothing"
  }

  # An endpoint reached only from an asynchronous source is timed by its
  # set_max_delay, which check_setup does not count.
  set report $::env(RESULTS_DIR)/unconstrained_[file rootname $mode].txt
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    set pin [string map {[ \\[ ] \\]} $pin]
    set endpoint [expr {[string first / $pin] < 0 ? [cbs_get_ports $pin] : [cbs_get_pins $pin]}]
    with_output_to_variable paths { report_checks -to $endpoint -format end }
    if {![regexp -nocase {slack} $paths]} {
      lappend faults "$mode: unconstrained endpoint $pin"
    }
  }
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ""
  rename cbs_$query $query
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supplies] <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend faults "[expr {$open_supplies - 10}] more supply pins are open"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(RESULTS_DIR)/grid_$net.rpt} message]} {
    lappend faults "supply net $net is not in one piece: $message"
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement is not legal: $message"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
foreach fault $faults {
  puts "Placed fault: $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 931 "[llength $faults] faults in the placed layout"
}

if {$output eq ""} {
  puts "Placed layout passes with [join $constraint_files {, }]"
  exit 0
}

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $output.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $output.timing.rpt

write_def $output.def
write_verilog -remove_cells {TAPCELL*} $output.v
puts "Placed layout passes: [llength $macros] macros, written to $output.def"
