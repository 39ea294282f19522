# ============================================================================
# scan_stitch.tcl : sixteen scan chains stitched by placement
# ============================================================================
# The flip-flops are cut into 16 vertical stripes of equal count. Each chain
# runs down the west half of its stripe and back up the east half, so that
# it starts and ends near the north edge, where the scan ports are.
# A synchronizer's first stage feeds only its second stage: it is stitched
# straight ahead of that stage, and so never ends a chain or feeds another.

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 16

source [file join [file dirname [info script]] scan_procs.tcl]

# A net that nothing reads goes, with the constant or repeaters behind it
proc remove_if_unread {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} return
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set next NULL
    if {$driver ne "NULL"} {
      if {[is_repeater $driver]} { set next [[one_input $driver] getNet] }
      if {$next ne "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set second_of [synchronizer_stages]
puts "Scan stitch: [dict size $second_of] synchronizer first stages"

# ----------------------------------------------------------------------------
# Units in placement order
# ----------------------------------------------------------------------------
# A unit is one flip-flop, or a first stage with its second stage.
set seconds [dict values $second_of]
set units {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {$inst in $seconds} continue
  set members [list $inst]
  if {[dict exists $second_of [$inst getName]]} { lappend members [dict get $second_of [$inst getName]] }
  set x 0
  set y 0
  foreach member $members {
    lassign [$member getLocation] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  lappend units [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $members]
  incr flop_count [llength $members]
}

set units [lsort -integer -index 0 $units]
set chain_length [expr {int(ceil($flop_count / double($chains)))}]

set stripes {}
set stripe {}
set stripe_count 0
foreach unit $units {
  lappend stripe $unit
  incr stripe_count [llength [lindex $unit 2]]
  if {$stripe_count >= $chain_length && [llength $stripes] < $chains - 1} {
    lappend stripes $stripe
    set stripe {}
    set stripe_count 0
  }
}
lappend stripes $stripe

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set chain 0
foreach stripe $stripes {
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set up   [lsort -integer -increasing -index 1 [lrange $stripe $half end]]

  set order {}
  foreach unit [concat $down $up] { lappend order {*}[lindex $unit 2] }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # scan_out is tied low in the RTL. The port moves to a net of its own,
  # driven through a buffer by the chain's last flip-flop, and the constant
  # that it leaves behind goes if nothing else reads it.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$out_port getNet]
  $tied_net rename "[$tied_net getName]_tied_$chain"
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  remove_if_unread $tied_net

  puts [format "Scan chain %2d: %5d flip-flops, last %s" $chain [llength $order] [[lindex $order end] getName]]
  incr chain
}

if {$chain != $chains} {
  utl::error FLW 922 "stitched $chain chains, not $chains"
}
