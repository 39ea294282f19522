# ============================================================================
# cts_after.tcl : RAM clocks onto the tree, constraints again, repair
# ============================================================================
# Every RAM input needs 55 ps of hold after derating, more than a register
# gives at FF. Each RAM clock pin therefore gets a buffer of its own, fed
# from the point of the tree that brings the pin the level's lead (at SS)
# ahead of the registers that drive the RAM's inputs.

source [file join [file dirname [info script]] level.tcl]
source [file join [file dirname [info script]] path_dump.tcl]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set lead       [level ram_lead]
set ram_buffer BUFx4f_ASAP7_75t_R

# Delay of a branch's feed wire at SS, from the rounds below: branches fed
# over 10 to 200 um took 95 to 185 ps through their two buffers
set ::feed_delay 0.45
set ram_driver BUFx8_ASAP7_75t_R

# Late arrival of the rising clock at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return "" }
  return $late
}

# Mean clock arrival at the registers that drive a RAM's inputs
proc driver_arrival {ram corner} {
  set inputs [get_pins -of_objects [get_cells [$ram getName]] -filter "direction == input"]
  set total 0.0
  set count 0
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[string first / [get_full_name $pin]] < 0} continue
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$total / $count}]
}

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

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Taps of the ungated tree
# ----------------------------------------------------------------------------
# Every buffer output of the ungated tree is a tap, with its arrival at SS.
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output NULL
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {![ungated [$input getNet]]} continue
  set arrival [clock_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] slow]
  if {$arrival eq ""} continue
  lassign [$inst getLocation] x y
  lappend taps [list $arrival $x $y [$output getNet]]
}
puts "Clock tree: [llength $taps] taps of the ungated tree"

# ----------------------------------------------------------------------------
# RAM clock buffers
# ----------------------------------------------------------------------------
# Each RAM clock pin gets a branch of two buffers: a driver placed at a tap
# of the tree, and a buffer just outside the macro at the end of the wire.
# The tap then carries one more buffer input, not a long wire, so the
# registers below it keep their arrival. The first tap is the one whose
# arrival, with an assumed 50 ps of buffers and the feed wire, comes nearest
# the target; further rounds move the driver to the tap that the measured
# branch delay asks for.
proc nearest_tap {taps x y wanted} {
  set dbu [[ord::get_db_block] getDefUnits]
  set best {}
  foreach tap $taps {
    lassign $tap arrival tap_x tap_y net
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set error [expr {abs($arrival + $::feed_delay * $distance - $wanted)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $tap $distance] }
  }
  return [lrange $best 1 2]
}

# Driver onto a tap, placed at the tap's buffer
proc move_driver {driver tap} {
  lassign $tap arrival x y net
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster $ram_buffer]
set driver_master [[ord::get_db] findMaster $ram_driver]
set rams {}
set index 0
foreach name $::sram_clocks {
  set ram    [$block findInst $name]
  set pin    [[$ram findITerm clk] getBBox]
  set box    [$ram getBBox]
  set pin_x  [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y  [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  set drivers [driver_arrival $ram slow]
  lassign [nearest_tap $taps $x $pin_y [expr {$drivers - $lead - 50.0}]] tap distance

  if {[dict exists $::sram_gates $name]} {
    # The macro's clock gate takes the place of the pin buffer, sized to
    # drive the pin within its slew limit. The gate is slower than the pin
    # buffer, so the branch starts at an earlier tap, further away: BUFx16f
    # drives that feed wire. With BUFx8 the rounds found no tap near enough
    # for five macros, which led by 17 to 29 ps at SS.
    set buffer [$block findInst [dict get $::sram_gates $name]]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] ram_clock_driver_$index]
    set feed   [odb::dbNet_create $block ram_clock_feed_$index]
    $feed setSigType CLOCK
    $buffer swapMaster [[ord::get_db] findMaster [level ram_gate]]
    [$driver findITerm Y] connect $feed
    [$buffer findITerm CLK] connect $feed
    [[$buffer findITerm GCLK] getNet] setSigType CLOCK
  } else {
    set buffer [odb::dbInst_create $block $buffer_master ram_clock_buffer_$index]
    set driver [odb::dbInst_create $block $driver_master ram_clock_driver_$index]
    set feed   [odb::dbNet_create $block ram_clock_feed_$index]
    set net    [odb::dbNet_create $block ram_clock_$index]
    $feed setSigType CLOCK
    $net setSigType CLOCK
    [$driver findITerm Y] connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    [$ram findITerm clk] connect $net
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  move_driver $driver $tap
  lappend rams [list $ram $buffer $driver $tap $distance]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Each round keeps, for every RAM, the tap that came nearest so far. The
# drivers' arrival is measured afresh each round.
set best {}
for {set round 0} {$round < 6} {incr round} {
  set moved {}
  foreach entry $rams {
    lassign $entry ram buffer driver tap distance
    set drivers [driver_arrival $ram slow]
    set ahead [expr {$drivers - [clock_arrival [get_pins [$ram getName]/clk] slow]}]
    set error [expr {abs($ahead - $lead)}]
    if {![dict exists $best $ram] || $error < [lindex [dict get $best $ram] 0]} {
      dict set best $ram [list $error $tap]
    }
    set delay [expr {$drivers - $ahead - [lindex $tap 0] - $::feed_delay * $distance}]
    puts [format "RAM clock round %d: %s tap %.1f ps at %.0f um, buffers %.1f ps, ahead %.1f ps" \
      $round [$ram getName] [lindex $tap 0] $distance $delay $ahead]
    lassign [$buffer getLocation] x y
    lassign [nearest_tap $taps $x $y [expr {$drivers - $lead - $delay}]] tap distance
    move_driver $driver $tap
    lappend moved [list $ram $buffer $driver $tap $distance]
  }
  set rams $moved
  detailed_placement
  estimate_parasitics -placement
}
foreach entry $rams {
  lassign $entry ram buffer driver
  move_driver $driver [lindex [dict get $best $ram] 1]
}
detailed_placement
estimate_parasitics -placement

foreach entry $rams {
  set ram [lindex $entry 0]
  set ahead {}
  foreach corner {slow fast} {
    lappend ahead [format %.1f [expr {[driver_arrival $ram $corner] - [clock_arrival [get_pins [$ram getName]/clk] $corner]}]]
  }
  puts "Clock tree: [$ram getName] ahead of its drivers by [lindex $ahead 0] ps at SS, [lindex $ahead 1] ps at FF"
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# Timing repair removes buffers on critical paths, port buffers among them,
# so every buffer at a port is kept as it is
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "Clock tree: $kept port buffers kept from repair"


# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CBS_FLOW_SDC)

# ----------------------------------------------------------------------------
# Port buffers sized for their fan-out
# ----------------------------------------------------------------------------
# The kept buffer at a port that feeds a wide enable tree (rpt_ready to the
# report skid register's enables) is too weak for a short period, and repair
# may not touch it. At the ports that the level names (CBS_PORT_SIZING), each
# candidate is tried on the kept buffer, and the one with the best setup
# slack from the port stays.
set sized_ports [level port_sizing]
if {$sized_ports ne "none"} {
  set candidates {}
  foreach vt {L SL} {
    foreach size {3 4f 6f 8 12f 16f} { lappend candidates BUFx${size}_ASAP7_75t_$vt }
  }
  foreach port_name $sized_ports {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} { utl::error FLW 941 "port $port_name of CBS_PORT_SIZING does not exist" }
    set buffer NULL
    foreach iterm [[$bterm getNet] getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL"} { utl::error FLW 942 "port $port_name has no kept buffer to size" }
    $buffer setDoNotTouch 0
    set first [[$buffer getMaster] getName]
    set best {}
    foreach candidate $candidates {
      $buffer swapMaster [[ord::get_db] findMaster $candidate]
      set path [lindex [find_timing_paths -from [get_ports $port_name] -path_delay max] 0]
      set slack [get_property $path slack]
      if {$best eq "" || $slack > [lindex $best 1]} { set best [list $candidate $slack] }
      if {$candidate eq $first} { set first_slack $slack }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    $buffer setDoNotTouch 1
    puts [format "Clock tree: port buffer at %s %s, %.1f ps from the port (%s: %.1f ps)" \
      $port_name [lindex $best 0] [lindex $best 1] $first $first_slack]
  }
}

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
dump_paths $::env(LOG_DIR)/4_1_paths.txt 0
slvt_share "Clock tree"
