# ============================================================================
# views_time.tcl : hand-off netlist timed with its SDC and SPEF
# ============================================================================
# One mode at one corner, as an integrator would time the block: the
# netlist, that corner's libraries, one SDC and one SPEF, nothing else.
# Writes one record a line to CBS_RECORDS for flow/views_check.py.

source [file join [file dirname [info script]] level.tcl]
set records [open $::env(CBS_RECORDS) w]

foreach lib $::env(CBS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CBS_NETLIST)
link_design [level top]
read_sdc $::env(CBS_SDC)
read_spef $::env(CBS_SPEF)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A driver without parasitics counts only where its net has no load pin or
# where it is a tie cell, whose net is the abutted pin alone.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "views_time: cannot read report_parasitic_annotation"
}
set missing {}
foreach line [split $text \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "views_time: cannot find unannotated driver $name"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  set cell  [expr {[$pin is_top_level_port] ? "" : [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]}]
  if {[llength $loads] && ![string match TIE* $cell]} {
    lappend missing $name
  }
}
puts $records "parasitics [llength [get_nets *]] $unannotated $partial [llength $missing] [lrange $missing 0 4]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
puts $records "worst setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $records "worst hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    puts $records "path $side [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The port budgets count from the clock arrival at their reference register,
# early for hold and late for setup. Each port's own slack follows.
set constraints [open $::env(CBS_SDC)]
set references  [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $constraints]]]
close $constraints
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  sta::redirect_string_begin
  report_arrival [get_pins $name]
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    set early none
    set late  none
  }
  puts $records "reference $name $early $late"
}
foreach port [get_ports *] {
  puts $records "port [get_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}

puts $records end
close $records
