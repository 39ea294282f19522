# ============================================================================
# power_estimate.tcl : workload power of the placed block
# ============================================================================
# CBS_POWER_LAYOUT names the placed database or DEF, CBS_POWER_ACTIVITY the
# workload's SAIF file and CBS_POWER_SCOPE the design's scope in it. The
# summary, the group report and the instance table go to CBS_POWER_OUT.

source $::env(SCRIPTS_DIR)/load.tcl

set output $::env(CBS_POWER_OUT)
file mkdir $output

# ----------------------------------------------------------------------------
# Placed layout
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]

set layout $::env(CBS_POWER_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(CBS_SLVT_LEF)] {
    read_lef $lef
  }
  read_def $layout
}

read_sdc $::env(CBS_ROOT)/constraints/cbs_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The estimator leaves the nets of an ideal clock without wire, so the clock
# is propagated while the wires are estimated and ideal again for the power,
# as the placed block is timed. Propagated through the missing tree, the
# register clock pins would see the slew of one port driving every sink.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
set activity $::env(CBS_POWER_ACTIVITY)
set channel [open $activity]
set header [read $channel 2000]
close $channel
if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $header -> scale unit] ||
    ![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
  error "power_estimate: no TIMESCALE or DURATION in the header of $activity"
}
set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
set window_ns [expr {$duration * $scale * $unit_ns}]
puts [format "Power estimate: activity over %.1f ns from %s" $window_ns $activity]

# A file without the scope annotates nothing, which the share below shows
if {[catch {read_saif -scope $::env(CBS_POWER_SCOPE) $activity} message]} {
  puts "Power estimate: read_saif: $message"
}

with_output_to_variable annotation { report_activity_annotation }
set pins 0
set unannotated ""
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "unannotated"} { set unannotated $count }
  }
}
if {$pins == 0 || $unannotated eq ""} {
  error "power_estimate: the annotation report has no pin counts:\n$annotation"
}
set annotated_pct [expr {100.0 * ($pins - $unannotated) / $pins}]
puts [format "Power estimate: %d of %d pins annotated (%.2f %%)" [expr {$pins - $unannotated}] $pins $annotated_pct]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
with_output_to_variable groups { report_power -corner $corner -digits 4 }
set channel [open $output/power.rpt w]
puts $channel $groups
close $channel

foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $groups -> internal switching leakage total]} {
    error "power_estimate: the power report has no line for $group"
  }
  dict set power $group [expr {$total * 1e3}]
}

# ----------------------------------------------------------------------------
# Clock net from the port
# ----------------------------------------------------------------------------
# The placed block has no clock tree: the clock port drives every register
# and macro clock pin on one ideal net, and a port's net has no driving cell
# whose power the report would count. Its capacitance with the estimated
# wire is charged once in every period (C V^2 f) and added to the clock
# group. The tree's buffers, which the routed block adds, are not counted.
with_output_to_variable clock_report { report_net -corner $corner -digits 4 [get_nets -of_objects [get_ports clk]] }
set number {[0-9.]+(?:[eE][+-]?[0-9]+)?}
if {![regexp -line "^\\s*Total capacitance:\\s*($number)(?:-($number))?" $clock_report -> low high]} {
  error "power_estimate: no capacitance of the clock net:\n$clock_report"
}
set clock_ff [expr {$high eq "" ? $low : max($low, $high)}]
regexp -line "^\\s*Wire capacitance:\\s*($number)" $clock_report -> clock_wire_ff

set supply ""
foreach library $::env(SLOW_LIB_FILES) {
  if {![regexp {_SEQ_.*\.lib$} $library]} continue
  set channel [open $library]
  set text [read $channel 20000]
  close $channel
  if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} break
}
if {$supply eq ""} {
  error "power_estimate: no nom_voltage in the slow corner's sequential library"
}
set period_ps [get_property [get_clocks clk] period]
set clock_net_mw [expr {$clock_ff * 1e-15 * $supply * $supply / ($period_ps * 1e-12) * 1e3}]
puts [format "Power estimate: clock net %.1f fF (wire %.1f fF) at %.3f V and %.0f ps" \
        $clock_ff $clock_wire_ff $supply $period_ps]

# ----------------------------------------------------------------------------
# Macro fixed power
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set srams 0
set monitors 0
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set masters [string map {\\ {}} [$inst getName]] $master
  if {[string match fakeram* $master]} { incr srams }
  if {$master eq "margin_monitor"} { incr monitors }
}
set fixed_mw [expr {$srams * $::env(CBS_POWER_SRAM_FIXED_MW) + $monitors * $::env(CBS_POWER_MONITOR_FIXED_MW)}]
puts "Power estimate: $srams SRAM macros and $monitors monitor take $fixed_mw mW of fixed power"

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
with_output_to_variable instances { report_power -corner $corner -digits 6 -instances [get_cells *] }
set channel [open $output/instances.tsv w]
puts $channel [join {instance cell internal_w switching_w leakage_w total_w} \t]
set rows 0
foreach line [split $instances \n] {
  if {![regexp {^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line \
          -> internal switching leakage total name]} continue
  set name [string map {\\ {}} $name]
  if {![dict exists $masters $name]} {
    error "power_estimate: instance $name of the power report is not in the layout"
  }
  puts $channel [join [list $name [dict get $masters $name] $internal $switching $leakage $total] \t]
  incr rows
}
close $channel
if {$rows == 0} {
  error "power_estimate: the instance report has no rows"
}
puts "Power estimate: $rows instances in $output/instances.tsv"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set clock_mw [expr {[dict get $power Clock] + $clock_net_mw}]
set macro_mw [expr {[dict get $power Macro] + $fixed_mw}]
set total_mw [expr {[dict get $power Total] + $clock_net_mw + $fixed_mw}]
set figures [list \
  annotated_pct    $annotated_pct \
  mw               $total_mw \
  sequential_mw    [dict get $power Sequential] \
  combinational_mw [dict get $power Combinational] \
  clock_mw         $clock_mw \
  clock_net_mw     $clock_net_mw \
  macro_mw         $macro_mw \
  macro_fixed_mw   $fixed_mw \
  pad_mw           [dict get $power Pad] \
  cell_mw          [expr {$total_mw - $macro_mw}]]

set channel [open $output/summary.txt w]
puts $channel [format "# Placement estimate at corner %s, mode func, estimated wires, ideal clock, activity over %.0f ns" \
                  $corner $window_ns]
foreach {name value} $figures {
  puts $channel [format "FIGURE power_estimate_%-16s %.3f" $name $value]
}
close $channel
puts "Power estimate: summary in $output/summary.txt"
