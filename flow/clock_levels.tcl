# ============================================================================
# clock_levels.tcl : clock insertion by level, cells against wires
# ============================================================================
# Times the hand-off netlist at one corner and reports the clock path to the
# register that the constraints take as the mean arrival (the reference pin
# of the port budgets), with each pin's delay, and the tree's skew, for
# scripts/clock_levels.py.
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
puts "Clock skew:"
report_clock_skew -digits 1
