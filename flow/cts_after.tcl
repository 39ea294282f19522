# ============================================================================
# cts_after.tcl : RAM clocks onto the tree, constraints again, repair
# ============================================================================
# Every RAM input needs 55 ps of hold after derating, more than a register
# gives at FF. Each RAM clock pin therefore joins the tree at the input of
# the leaf buffer nearest to it, about one buffer delay (some 40 ps) ahead of
# the registers around it.

set block [ord::get_db_block]

# A net of the tree that reaches the clock port through buffers alone, with
# no clock gate on the way
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return 0
}

# Leaf buffers of the ungated tree: clock buffers that drive register clock
# pins
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
  set output NULL
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {![ungated [$input getNet]]} continue
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y [$input getNet]]
      break
    }
  }
}

foreach name $::sram_clocks {
  set ram [$block findInst $name]
  set pin [[$ram findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  set target [lindex $best 1]
  [$ram findITerm clk] connect $target
  puts "Clock tree: $name on [$target getName]"
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(CBS_FLOW_SDC)

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
