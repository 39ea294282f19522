# ============================================================================
# clock_levels.tcl : clock insertion by level, cells against wires
# ============================================================================
# Times the hand-off netlist at one corner and reports the clock path to the
# register that the constraints take as the mean arrival (the reference pin
# of the port budgets), with each pin's delay, the timer's clock skew and the
# arrivals at the flip-flops' clock pins, for scripts/clock_levels.py.
source [file join [file dirname [info script]] level.tcl]

foreach lib $::env(CBS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CBS_NETLIST)
link_design [level top]
read_sdc $::env(CBS_SDC)
read_spef $::env(CBS_SPEF)

set file [open $::env(CBS_SDC)]
set text [read $file]
close $file
if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
  error "clock_levels: no reference pin in $::env(CBS_SDC)"
}
puts "Clock path to the mean register: $reference"
report_checks -path_delay min -to [get_pins [string map {/CLK /D} $reference]] -format full_clock_expanded \
  -fields {input_pin} -digits 1
# The timer's skew also takes the clock gates' enable checks, whose clock
# pins sit early in the tree by design
puts "Clock skew with clock-gate checks:"
report_clock_skew -digits 1

# Flip-flop clock pins alone, RAMs left out, each at the mid of its early
# and late arrival
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
puts "Flip-flop clock arrivals: [llength $arrivals] pins"
puts [format "earliest %.1f %s" {*}[lindex $arrivals 0]]
puts [format "latest %.1f %s" {*}[lindex $arrivals end]]
