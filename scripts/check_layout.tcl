# ============================================================================
# check_layout.tcl : placed layout against floorplan and scan targets
# ============================================================================
# Run in OpenROAD from the repository root, with the level setting,
# CBS_PLACED_DEF naming the placed DEF, CBS_SYNTH_NETLIST the synthesized
# netlist and CBS_VIEWS the folder of the monitor's views. Each rule prints
# PASS or FAIL; any FAIL, or an error on the way, ends with exit 1.
# CBS_LAYOUT_FAULTS may name a script that edits the layout before the
# rules run (tests/cases/layout/check_layout_faults.tcl).

set platform $::env(FLOW_HOME)/platforms/asap7
set views    $::env(CBS_VIEWS)
set rams     {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram $rams {
  read_lef $platform/lef/$ram.lef
}
read_lef $views/margin_monitor.lef
read_def $::env(CBS_PLACED_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

source flow/level.tcl
set prefix_re [level_prefix_re]
set lanes     [level lanes]
if {![string is integer -strict $lanes]} { error "level setting CBS_LANES '$lanes' is not a lane count" }
lassign [level outline] outline_width outline_height
if {![string is double -strict $outline_width] || ![string is double -strict $outline_height]} {
  error "level setting CBS_OUTLINE '[level outline]' is not W H in um"
}

set failures 0
proc rule {name ok detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Macros whose plain name, after the level's prefix, matches a pattern
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[regexp "^${::prefix_re}${pattern}\$" [plain_name $inst]]} { lappend found $inst }
  }
  return $found
}

proc find_macro {pattern} {
  set found [find_macros $pattern]
  if {[llength $found] != 1} { error "macro pattern $pattern matches [llength $found] macros" }
  return [lindex $found 0]
}

if {[info exists ::env(CBS_LAYOUT_FAULTS)] && $::env(CBS_LAYOUT_FAULTS) ne ""} {
  source $::env(CBS_LAYOUT_FAULTS)
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# The die must match the level's outline to the database unit, with H a
# multiple of 2.16 um and W within one 0.432 um step of 1.3 H.
rule outline [expr {[$die dx] == round($outline_width * $dbu) && [$die dy] == round($outline_height * $dbu)}] \
  [format "die %.3f x %.3f um, level outline %.3f x %.3f um" $width $height $outline_width $outline_height]

set height_steps [expr {$height / 2.16}]
rule outline_height [expr {abs($height_steps - round($height_steps)) < 1e-6}] \
  [format "H %.3f um = %.3f x 2.16 um" $height $height_steps]
rule outline_aspect [expr {abs($width - 1.3 * $height) <= 0.432}] \
  [format "W %.3f um, 1.3 H %.3f um" $width [expr {1.3 * $height}]]

# Area as the floorplan measures it: every instance of the synthesized
# netlist, each flip-flop at its scan twin's area. Taps, fill and the
# buffers of placement and repair come later and do not count.
if {![info exists ::env(CBS_SYNTH_NETLIST)]} { error "CBS_SYNTH_NETLIST is not set" }
set netlist_file $::env(CBS_SYNTH_NETLIST)
set channel [open $netlist_file]
set netlist_text [read $channel]
close $channel
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set instances  0
foreach {line master} [regexp -all -inline -line {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $netlist_text] {
  if {$master in {module input output inout wire assign}} continue
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} { set master SDFHx${drive}_ASAP7_75t_$vt }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "no LEF for $master of $netlist_file" }
  set area [expr {[microns [$cell getWidth]] * [microns [$cell getHeight]]}]
  if {[$cell getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  incr instances
}
if {$instances == 0} { error "no instances in $netlist_file" }

# The rule takes H0 = sqrt(A / (0.53 x 1.3)) for the area A and rounds it
# to the nearest 2.16 um step, so H0 lies within 1.08 um of H, and W is the
# nearest 0.432 um step to 1.3 H. The utilization A / (W H) is then
# 53% x 1.3 H / W x (H0 / H)^2, bounded by the die's own H and W: 52.33% to
# 53.58% on 238.896 x 183.600 um and 52.36% to 53.55% on 250.128 x
# 192.240 um. The width step alone moves the band by less than 0.05%.
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set shape       [expr {53.0 * 1.3 * $height / $width}]
set lowest      [expr {$shape * (($height - 1.08) / $height) ** 2}]
set highest     [expr {$shape * (($height + 1.08) / $height) ** 2}]
rule utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
  [format "%.1f%%, rounding band %.2f%% to %.2f%% (cells %.1f um2, macros %.1f um2 at the floorplan)" \
     $utilization $lowest $highest $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Monitor and keep-out
# ----------------------------------------------------------------------------
set monitor [find_macro u_margin_monitor]
set box [$monitor getBBox]
set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
rule monitor_position [expr {abs($centre_x - 0.35 * $width) <= 0.5 && abs($centre_y - 0.60 * $height) <= 0.5}] \
  [format "centre %.3f, %.3f um against %.3f, %.3f um" $centre_x $centre_y [expr {0.35 * $width}] [expr {0.60 * $height}]]

set keepout [expr {round(4.0 * $dbu)}]
set keep_left   [expr {[$box xMin] - $keepout}]
set keep_bottom [expr {[$box yMin] - $keepout}]
set keep_right  [expr {[$box xMax] + $keepout}]
set keep_top    [expr {[$box yMax] + $keepout}]

proc covers {shape left bottom right top} {
  expr {[$shape xMin] <= $left && [$shape yMin] <= $bottom && [$shape xMax] >= $right && [$shape yMax] >= $top}
}

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set cell [$inst getBBox]
  if {[$cell xMin] < $keep_right && [$cell xMax] > $keep_left && [$cell yMin] < $keep_top && [$cell yMax] > $keep_bottom} {
    lappend intruders [plain_name $inst]
  }
}
rule keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells within 4 um of the monitor [lrange $intruders 0 2]"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [$blockage getBBox] $keep_left $keep_bottom $keep_right $keep_top]} { set placement_blocked 1 }
}
rule keepout_placement $placement_blocked "placement blockage over the monitor and 4 um around it"

set unblocked {}
foreach layer {M1 M2 M3 M4} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne $layer} continue
    if {[covers [$obstruction getBBox] $keep_left $keep_bottom $keep_right $keep_top]} { set blocked 1 }
  }
  if {!$blocked} { lappend unblocked $layer }
}
rule keepout_routing [expr {[llength $unblocked] == 0}] "routing blockage on M1 to M4, missing on: $unblocked"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set sides {
  west  {clk rst_n in_*}
  east  {rpt_*}
  south {mon_data*}
  north {scan_*}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set want $side }
    }
  }
  set pin [$bterm getBBox]
  set found [expr {[$pin xMin] <= [$die xMin] ? "west" : [$pin xMax] >= [$die xMax] ? "east" :
                   [$pin yMin] <= [$die yMin] ? "south" : [$pin yMax] >= [$die yMax] ? "north" : "inside"}]
  if {$want eq "" || $found ne $want} { lappend misplaced "$name ($found)" }
}
rule pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 3]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every fake RAM pin centre lies on an M4 track of the die.
set m4 [$tech findLayer M4]
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] { dict set m4_tracks $y 1 }

set bad_orient {}
set off_track {}
set macro_count 0
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  incr macro_count
  dict incr kinds [$master getName]
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend bad_orient "[plain_name $inst] [$inst getOrient]" }
  if {[$master getName] ni $rams} continue
  set bottom [[$inst getBBox] yMin]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        set local [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set centre [expr {$bottom + ($flipped ? [$master getHeight] - $local : $local)}]
        if {![dict exists $m4_tracks $centre]} {
          lappend off_track "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}

# Eight Gram banks, and a table and a list for each lane of the level
set expected_macros [expr {8 + 2 * $lanes + 1}]
set expected_kinds [dict create fakeram7_64x256 8 fakeram_256x64 $lanes fakeram7_256x32 $lanes margin_monitor 1]
set kind_faults {}
dict for {kind count} $expected_kinds {
  set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  if {$found != $count} { lappend kind_faults "$found $kind" }
}
rule macro_count [expr {$macro_count == $expected_macros && [llength $kind_faults] == 0}] \
  "$macro_count macros, [expr {$expected_macros - 1}] fake RAMs for $lanes lanes and the monitor expected [lrange $kind_faults 0 3]"
rule macro_orientation [expr {[llength $bad_orient] == 0}] "only R0, MY, MX and R180; found [lrange $bad_orient 0 3]"
rule macro_pins_on_m4_tracks [expr {[llength $off_track] == 0}] "[llength $off_track] pins off track [lrange $off_track 0 3]"

# Gram banks: flush rows, a carrier's two banks 22 um apart, pins facing
proc bank {index} {
  find_macro "u_gram_store\\.gen_bank\\\[$index\\\]\\..*"
}

set bank_faults {}
set bank_row_end 0
set south_row_top 0
set north_row_bottom [$die yMax]
for {set index 0} {$index < 8} {incr index} {
  set bank_box [[bank $index] getBBox]
  set bank_row_end [expr {max($bank_row_end, [$bank_box xMax])}]
  if {$index < 4} {
    set edge [microns [expr {[$die yMax] - [$bank_box yMax]}]]
    set north_row_bottom [expr {min($north_row_bottom, [$bank_box yMin])}]
  } else {
    set edge [microns [expr {[$bank_box yMin] - [$die yMin]}]]
    set south_row_top [expr {max($south_row_top, [$bank_box yMax])}]
  }
  if {$edge > 0.05} { lappend bank_faults "bank $index is $edge um off its edge" }
}
foreach carrier {0 1 2 3} {
  set west [bank [expr {2 * $carrier}]]
  set east [bank [expr {2 * $carrier + 1}]]
  set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($gap - 22.0) > 0.05} { lappend bank_faults "carrier $carrier banks $gap um apart" }
  if {[$west getOrient] ni {MY R180} || [$east getOrient] ni {R0 MX}} {
    lappend bank_faults "carrier $carrier pins do not face each other"
  }
}
rule gram_banks [expr {[llength $bank_faults] == 0}] "rows flush, carriers 22 um apart and facing [lrange $bank_faults 0 2]"

# Lane memories: each lane's table and list side by side, the list behind
# the table and both with their pins toward the lane. Lanes 0 and 1 stand
# at the west edge. With three lanes, lane 2 stands east of the monitor with
# its pins west. With four, lanes 2 and 3 stand east of the bank rows, out
# of line with every bank column: lane 2 on the south half of the middle
# band with its pins west, and lane 3 directly below it, flush with the
# south edge, with its pins east.
set pins_west {R0 MX}
set pins_east {MY R180}
set band_middle [expr {($south_row_top + $north_row_bottom) / 2}]
set lane_faults {}
set stacks {}
if {$lanes ni {3 4}} { lappend lane_faults "no memory floorplan for $lanes lanes" }
for {set lane 0} {$lane < $lanes} {incr lane} {
  set table [find_macros "gen_lane\\\[$lane\\\]\\.u_lane\\.u_table\\..*"]
  set list  [find_macros "gen_lane\\\[$lane\\\]\\.u_lane\\.u_list\\..*"]
  if {[llength $table] != 1 || [llength $list] != 1} {
    lappend lane_faults "lane $lane lacks a memory"
    continue
  }
  set table_box [$table getBBox]
  set list_box  [$list getBBox]
  dict set stacks $lane [list [expr {min([$table_box xMin], [$list_box xMin])}] \
                              [expr {min([$table_box yMin], [$list_box yMin])}] \
                              [expr {max([$table_box xMax], [$list_box xMax])}] \
                              [expr {max([$table_box yMax], [$list_box yMax])}]]
  if {$lane < 2 || $lane == 3} {
    set facing $pins_east
    set behind [expr {[$list_box xMax] <= [$table_box xMin]}]
  } else {
    set facing $pins_west
    set behind [expr {[$list_box xMin] >= [$table_box xMax]}]
  }
  if {$lane < 2} {
    set side [expr {[$table_box xMax] <= [$box xMin]}]
  } elseif {$lanes == 3} {
    set side [expr {[$table_box xMin] >= [$box xMax]}]
  } else {
    set side [expr {[$table_box xMin] >= $bank_row_end && [$list_box xMin] >= $bank_row_end}]
  }
  if {[$table getOrient] ni $facing || [$list getOrient] ni $facing} {
    lappend lane_faults "lane $lane memories do not face the tile"
  }
  if {!$behind} { lappend lane_faults "lane $lane list is not behind its table" }
  if {!$side} { lappend lane_faults "lane $lane on the wrong side of the [expr {$lane < 2 || $lanes == 3 ? "monitor" : "bank rows"}]" }
}
if {$lanes == 4 && [dict exists $stacks 2] && [dict exists $stacks 3]} {
  lassign [dict get $stacks 2] west_2 bottom_2 east_2 top_2
  lassign [dict get $stacks 3] west_3 bottom_3 east_3 top_3
  if {$bottom_2 < $south_row_top || $top_2 > $band_middle} {
    lappend lane_faults "lane 2 is not on the south half of the middle band"
  }
  if {[microns [expr {$bottom_3 - [$die yMin]}]] > 0.05} { lappend lane_faults "lane 3 is not flush with the south edge" }
  if {$top_3 > $bottom_2 || [microns [expr {abs($west_3 - $west_2)}]] > 0.05 || [microns [expr {abs($east_3 - $east_2)}]] > 0.05} {
    lappend lane_faults "lane 3 is not directly below lane 2"
  }
}
rule lane_memories [expr {[llength $lane_faults] == 0}] "tables and lists at the ends of their tiles [lrange $lane_faults 0 2]"

# ----------------------------------------------------------------------------
# M2 and M4 window
# ----------------------------------------------------------------------------
# Wires between the middle band and the east column cross every x east of
# the monitor on M2 and M4 wherever no macro or routing obstruction stands.
# At every x from the monitor's east side to the east edge, the longest span
# in y that nothing blocks must be at least 44 um. The span is taken between
# the blockers' own edges, as the router sees them, with no placement halo.
set window_limit 44.0
set blockers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set shape [$inst getBBox]
  lappend blockers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[[$shape getTechLayer] getName] ni {M2 M4}} continue
  lappend blockers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Blockers change only at their edges, so one x between two neighbouring
# edges stands for the whole strip.
set window_west [$box xMax]
set window_east [$die xMax]
set edges [list $window_west $window_east]
foreach blocker $blockers {
  foreach x [list [lindex $blocker 0] [lindex $blocker 2]] {
    if {$x > $window_west && $x < $window_east} { lappend edges $x }
  }
}
set edges [lsort -integer -unique $edges]

set narrowest ""
set narrowest_strips {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set x [expr {($left + $right) / 2.0}]
  set spans {}
  foreach blocker $blockers {
    lassign $blocker x1 y1 x2 y2
    if {$x1 < $x && $x2 > $x} { lappend spans [list $y1 $y2] }
  }
  set free 0
  set reach [$die yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y1 y2
    set free  [expr {max($free, $y1 - $reach)}]
    set reach [expr {max($reach, $y2)}]
  }
  set free [expr {max($free, [$die yMax] - $reach)}]
  if {$narrowest eq "" || $free < $narrowest} {
    set narrowest $free
    set narrowest_strips [list [list $left $right]]
  } elseif {$free == $narrowest} {
    lappend narrowest_strips [list $left $right]
  }
}
set strip [lindex $narrowest_strips 0]
foreach next [lrange $narrowest_strips 1 end] {
  if {[lindex $next 0] != [lindex $strip 1]} break
  lset strip 1 [lindex $next 1]
}
rule m2_m4_window [expr {[microns $narrowest] >= $window_limit}] \
  [format "narrowest free span %.1f um at x = %.1f to %.1f um, at least %.0f um east of the monitor" \
     [microns $narrowest] [microns [lindex $strip 0]] [microns [lindex $strip 1]] $window_limit]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_storage {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# Pins of a kind that a net reaches through buffers and inverters
proc reached {net pin_name} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend found {*}[reached [$output getNet] $pin_name] }
      }
    } elseif {[[$iterm getMTerm] getName] eq $pin_name && [is_storage $inst]} {
      lappend found $iterm
    }
  }
  return $found
}

# Storage cells behind a net through any logic that stores nothing
proc cone {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_storage $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
      } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Synchronizer first stages: fed by rst_n or by a monitor output
set first_stages {}
set sources [list [[$block findBTerm rst_n] getNet]]
foreach iterm [$monitor getITerms] {
  if {[$iterm isOutputSignal]} { lappend sources [$iterm getNet] }
}
foreach net $sources {
  foreach first [cone $net] {
    dict set first_stages [$first getName] [cone [[$first findITerm QN] getNet]]
  }
}

set chain_faults {}
set in_chain {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next [reached $net SI]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain splits or stops after [expr {$last eq "" ? "scan_in" : $last}] ([llength $next] loads)"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at [$next getName]" }
      break
    }
    set flop [$next getInst]
    if {[dict exists $in_chain [$flop getName]]} {
      lappend chain_faults "chain $chain meets [plain_name $flop] twice"
      break
    }
    dict set in_chain [$flop getName] $chain
    if {$last ne "" && [dict exists $first_stages $last] && [dict get $first_stages $last] ne [list $flop]} {
      lappend chain_faults "first stage $last is not followed by its second stage"
    }
    set last [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$last ne "" && [dict exists $first_stages $last]} {
    lappend chain_faults "chain $chain ends on first stage $last"
  }
  if {$length > 1300} { lappend chain_faults "chain $chain holds $length flip-flops" }
  lappend lengths $length
}

# Spare flip-flops (spare_NNN_sdf_N) stand outside the chains, with SI and
# SE on their cluster's tie net
set unchained 0
set spare_flops 0
set spare_faults {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  if {[regexp {^spare_(\d{3})_sdf_\d+$} [$inst getName] -> cluster]} {
    incr spare_flops
    if {[dict exists $in_chain [$inst getName]]} { lappend spare_faults "[$inst getName] in chain [dict get $in_chain [$inst getName]]" }
    foreach pin {SI SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} { lappend spare_faults "[$inst getName]/$pin not tied" }
    }
  } elseif {![dict exists $in_chain [$inst getName]]} {
    incr unchained
  }
}
if {$unchained > 0} { lappend chain_faults "$unchained flip-flops in no chain" }

rule scan_first_stages [expr {[dict size $first_stages] == 14}] "[dict size $first_stages] synchronizer first stages (13 monitor bits and the reset)"
rule scan_chains [expr {[llength $chain_faults] == 0}] \
  "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops [lrange $chain_faults 0 2]"
set spares_expected [expr {[info exists ::env(CBS_SPARES)] && $::env(CBS_SPARES) eq "1"}]
if {$spares_expected || $spare_flops > 0} {
  rule scan_spares [expr {$spare_flops > 0 && $spares_expected && [llength $spare_faults] == 0}] \
    "$spare_flops spare flip-flops outside the chains, SI and SE tied low [lrange $spare_faults 0 2]"
}

# scan_en reaches every SE pin over a buffer tree, in which no net drives
# more than 64 pins
set enables 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set scan_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d{3}_sdf_\d+$} [$inst getName]]} continue
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} { incr scan_cells }
}
rule scan_enable_tree [expr {$widest <= 64 && $enables == $scan_cells}] \
  "$enables of $scan_cells SE pins reached, spare flip-flops aside, at most $widest loads on one net"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The flow's top signal layer is the specification's, signal pins stay at
# or below it, and the supply grid stays at or below the top supply layer.
proc setting {file pattern} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line $pattern $text -> value]} { error "no match for $pattern in $file" }
  return $value
}
set limits     [setting [level config] {^include\s*=\s*"([^"]+)"}]
set top_layer  [setting $limits {^top_layer\s*=\s*"(\w+)"}]
set top_supply [setting $limits {^top_supply_layer\s*=\s*"(\w+)"}]
set flow_top   [setting flow/config.mk {^export MAX_ROUTING_LAYER\s*=\s*(\w+)}]
rule routing_top_layer [expr {$flow_top eq $top_layer}] "the flow routes up to $flow_top, the specification $top_layer"

set top_level        [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
    }
  }
}
set high_supply {}
set low_mesh {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      set routing_level [$layer getRoutingLevel]
      if {$supply && $routing_level > $top_supply_level} { lappend high_supply [$net getName] }
      if {!$supply && $routing_level > $top_level} { lappend low_mesh [$net getName] }
    }
  }
}
rule routing_signal_pins [expr {[llength $high_pins] == 0}] "ports at or below $top_layer [lrange [lsort -unique $high_pins] 0 3]"
rule routing_supply [expr {[llength $high_supply] == 0 && [llength $low_mesh] == 0}] \
  "supply at or below $top_supply, nothing else above $top_layer [lrange [lsort -unique [concat $high_supply $low_mesh]] 0 3]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_layout: $failures rules failed"
  exit 1
}
puts "check_layout: all rules passed"
exit 0
