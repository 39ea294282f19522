# ============================================================================
# clock_levels.tcl : clock insertion by level, cells against wires
# ============================================================================
# Times the hand-off netlist at one corner and reports the clock path to the
# register nearest the mean arrival and to the latest one, with each pin's
# delay, for scripts/clock_levels.py to split into cells and wires.
foreach lib $::env(CBS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CBS_NETLIST)
link_design cbs_top
read_sdc $::env(CBS_SDC)
read_spef $::env(CBS_SPEF)

# Clock arrival at every register clock pin
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  lappend arrivals [list [sta::time_sta_ui $arrival] [get_full_name $pin]]
}
if {[llength $arrivals] == 0} { error "clock_levels: no clock arrival" }
set total 0.0
foreach entry $arrivals { set total [expr {$total + [lindex $entry 0]}] }
set mean [expr {$total / [llength $arrivals]}]
set sorted [lsort -real -index 0 $arrivals]
set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]] 0 1]
puts [format "Clock pins: %d, mean arrival %.1f ps, earliest %.1f ps, latest %.1f ps" \
  [llength $arrivals] $mean [lindex $sorted 0 0] [lindex $sorted end 0]]

foreach {label pin} [list mean $nearest latest [lindex $sorted end 1]] {
  set data [string map {/CLK /D} $pin]
  puts "Clock path to the $label register: $pin"
  report_checks -path_delay min -to [get_pins $data] -format full_clock_expanded -fields {input_pin} -digits 1
}
