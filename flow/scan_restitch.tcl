# ============================================================================
# scan_restitch.tcl : scan chains reordered by clock leaf
# ============================================================================
# Sourced after the clock tree is built. Each chain keeps its flip-flops but
# takes them leaf by leaf, in falling order of the leaf's clock arrival at
# FF, so that no shift path is captured by a later clock than the one that
# launched it. Leaves within 3 ps of each other are taken nearest first, as
# are the flip-flops of one leaf. Uses clock_arrival from cts_after.tcl.

source [file join [file dirname [info script]] scan_procs.tcl]

set block  [ord::get_db_block]
set chains 16
set arrival_step 3.0

proc scan_in_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  return NULL
}

# Flip-flop whose SI is on a net, directly or behind the buffers and
# inverter pairs that timing repair placed on the link. The repeaters passed
# are noted, and removed later if nothing else reads them.
proc next_in_chain {net} {
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master] && !$inverted} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        dict set ::scan_link_buffers [$inst getName] 1
        lappend nets [list [[one_output $inst] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
      }
    }
  }
  return NULL
}

# The pin where the chain's last flip-flop feeds the way to its scan_out
# port, and the number of inversions between the two. The walk from the
# port stops at a net that other loads share, since timing repair may have
# put the scan output behind an inverter that also drives logic.
proc chain_tail {chain} {
  set pin NULL
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set shared 0
  set inversions 0
  while {1} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$driver eq "NULL"} { utl::error FLW 933 "scan_out\[$chain\] has no driver" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return [list $pin $inversions] }
    if {![is_repeater $inst]} { utl::error FLW 933 "scan_out\[$chain\] is not driven through repeaters" }
    if {$loads > 1 || [llength [$net getBTerms]] > 0 && $pin ne "NULL"} { set shared 1 }
    if {$shared} {
      incr inversions [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
    } else {
      set pin [one_input $inst]
    }
    set net [[one_input $inst] getNet]
  }
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Items {x y payload}, taken nearest first from a start point
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance [distance $here [lindex $items 0]]
    for {set i 1} {$i < [llength $items]} {incr i} {
      set d [distance $here [lindex $items $i]]
      if {$d < $best_distance} { set best $i; set best_distance $d }
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set here [lrange $item 0 1]
  }
  return $order
}

set second_of [synchronizer_stages]
set seconds {}
foreach first [dict keys $second_of] { dict set seconds [[dict get $second_of $first] getName] 1 }

# ----------------------------------------------------------------------------
# Leaf arrivals
# ----------------------------------------------------------------------------
set leaf_arrival {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {[dict exists $leaf_arrival [$leaf getName]]} continue
  set arrival [clock_arrival [get_pins [$inst getName]/CLK] fast]
  if {$arrival eq ""} { utl::error FLW 931 "no clock arrival at [$inst getName]" }
  dict set leaf_arrival [$leaf getName] $arrival
}
puts "Scan restitch: [dict size $leaf_arrival] clock leaves"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set links_before 0
set links_after  0
set total_flops  0
set ::scan_link_buffers {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set tail [chain_tail $chain]

  # The port's own buffers stay: the first flip-flop takes the net that
  # fed the chain's first SI
  set noted $::scan_link_buffers
  set first [next_in_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set ::scan_link_buffers $noted
  if {$first eq "NULL"} { utl::error FLW 934 "scan_in\[$chain\] reaches no flip-flop" }
  set head_net [[scan_in_pin $first] getNet]

  # Units of the chain as stitched, a synchronizer's two stages together
  set units {}
  set flops 0
  set net $head_net
  set previous_leaf ""
  while {[set flop [next_in_chain $net]] ne "NULL"} {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} { incr links_before }
    set previous_leaf $leaf
    incr flops
    if {![dict exists $seconds [$flop getName]]} {
      set members [list $flop]
      if {[dict exists $second_of [$flop getName]]} { lappend members [dict get $second_of [$flop getName]] }
      lassign [$flop getLocation] x y
      lappend units [list $x $y $members $leaf]
    }
    set net [[$flop findITerm QN] getNet]
  }

  # Leaves in falling arrival, nearest first within a step
  set by_leaf {}
  foreach unit $units { dict lappend by_leaf [lindex $unit 3] $unit }
  set leaves {}
  foreach leaf [dict keys $by_leaf] {
    set x 0
    set y 0
    foreach unit [dict get $by_leaf $leaf] { incr x [lindex $unit 0]; incr y [lindex $unit 1] }
    set count [llength [dict get $by_leaf $leaf]]
    lappend leaves [list [expr {$x / $count}] [expr {$y / $count}] $leaf [dict get $leaf_arrival $leaf]]
  }
  set leaves [lsort -real -decreasing -index 3 $leaves]

  set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set here [list [$port_box xMin] [$port_box yMin]]
  set order {}
  while {[llength $leaves] > 0} {
    set top [lindex $leaves 0 3]
    set step {}
    while {[llength $leaves] > 0 && [lindex $leaves 0 3] > $top - $arrival_step} {
      lappend step [lindex $leaves 0]
      set leaves [lrange $leaves 1 end]
    }
    foreach leaf [nearest_order $step $here] {
      foreach unit [nearest_order [dict get $by_leaf [lindex $leaf 2]] $here] {
        lappend order {*}[lindex $unit 2]
        set here [lrange $unit 0 1]
      }
    }
  }
  # The unit nearest each scan port goes to that end of the chain, since
  # the ports' paths are bounded in functional mode too. Only the two links
  # next to a moved unit may cross leaves against the arrival order.
  set order_units {}
  foreach flop $order {
    if {[dict exists $seconds [$flop getName]]} {
      lset order_units end [concat [lindex $order_units end] [list $flop]]
    } else {
      lappend order_units [list $flop]
    }
  }
  foreach {port end} [list "scan_in\[$chain\]" first "scan_out\[$chain\]" last] {
    set port_box [[$block findBTerm $port] getBBox]
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $order_units]} {incr i} {
      lassign [[lindex $order_units $i 0] getLocation] x y
      set d [distance [list $x $y] [list [$port_box xMin] [$port_box yMin]]]
      if {$best_distance eq "" || $d < $best_distance} { set best $i; set best_distance $d }
    }
    set unit [lindex $order_units $best]
    set order_units [lreplace $order_units $best $best]
    if {$end eq "first"} {
      set order_units [linsert $order_units 0 $unit]
    } else {
      lappend order_units $unit
    }
  }
  set order [concat {*}$order_units]

  if {$flops == 0 || [llength $order] != $flops} {
    utl::error FLW 932 "chain $chain: [llength $order] flip-flops reordered of $flops"
  }

  # Stitch again
  foreach flop $order { [scan_in_pin $flop] disconnect }
  set previous $head_net
  set previous_leaf ""
  foreach flop $order {
    [scan_in_pin $flop] connect $previous
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} { incr links_after }
    set previous_leaf $leaf
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  lassign $tail tail_pin inversions
  $tail_pin disconnect
  if {$inversions % 2} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] scan_out_inverter_$chain]
    set inverted [odb::dbNet_create $block scan_out_inverted_$chain]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $inverted
    $tail_pin connect $inverted
    lassign [[$tail_pin getInst] getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
  } else {
    $tail_pin connect $previous
  }
  incr total_flops $flops
}
# Buffers that fed only scan links are left without loads
set removed 0
set pending [dict keys $::scan_link_buffers]
while {1} {
  set kept {}
  foreach name $pending {
    set inst [$block findInst $name]
    set output [[one_output $inst] getNet]
    set loads 0
    foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    } else {
      lappend kept $name
    }
  }
  if {[llength $kept] == [llength $pending]} break
  set pending $kept
}
if {$total_flops != [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]} {
  utl::error FLW 935 "the chains hold $total_flops of the scan flip-flops"
}
puts "Scan restitch: $removed link buffers removed"
puts "Scan restitch: $total_flops flip-flops, $links_before links between leaves before, $links_after after"
