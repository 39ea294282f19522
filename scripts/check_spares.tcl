# ============================================================================
# check_spares.tcl : spare cells of a placed or routed layout
# ============================================================================
# Run in OpenROAD from the repository root, with the level setting and
# CBS_SPARE_DEF naming the DEF. CBS_SPARE_FAULT may name a script that edits
# the layout before the rules run (tests/cases/spares/). Each rule prints
# PASS or FAIL; any FAIL, or an error on the way, ends with exit 1.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$ram.lef
}
read_lef $::env(CBS_VIEWS)/margin_monitor.lef
read_def $::env(CBS_SPARE_DEF)

source flow/level.tcl
source flow/spare_mix.tcl
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set prefix [level_prefix_re]

if {[info exists ::env(CBS_SPARE_FAULT)] && $::env(CBS_SPARE_FAULT) ne ""} {
  source $::env(CBS_SPARE_FAULT)
}

set failures 0
proc rule {name ok detail} {
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net of the clock that reaches the clock port through buffers and
# inverters alone
proc ungated_clock {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {[$bterm getName] eq "clk"}] }
    }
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

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# A spare is free when every input is on its cluster's tie net (a flip-flop's
# clock on the ungated clock instead) and its output drives nothing. A
# cluster is full when it holds the mix of spare_mix.tcl, base or control,
# with every spare free and one tie cell that drives the tie net.
set masters {}
foreach {kind master base control} $spare_kinds { dict set masters $kind $master }

set clusters {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[regexp {^spare_(\d{3})_tielo$} $name -> id]} {
    dict lappend clusters $id [list tie $inst]
  } elseif {[regexp {^spare_(\d{3})_([a-z0-9]+)_\d+$} $name -> id kind] && [dict exists $masters $kind]} {
    dict lappend clusters $id [list $kind $inst]
  } else {
    lappend strays $name
  }
}

proc is_free {kind inst low} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "tie"} {
      if {[$iterm isOutputSignal] && ($net eq "NULL" || [$net getName] ne $low)} { return 0 }
    } elseif {$kind eq "sdf" && $pin eq "CLK"} {
      if {$net eq "NULL" || ![ungated_clock $net]} { return 0 }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne $low} { return 0 }
    } elseif {$net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return 0 }
    }
  }
  return 1
}

set kind_totals {}
set mix_faults {}
set tie_faults {}
set full {}
set control_count 0
dict for {id members} $clusters {
  set found {}
  foreach member $members { dict incr found [lindex $member 0] }
  set shape [expr {[dict exists $found inv2] ? "control" : "base"}]
  if {$shape eq "control"} { incr control_count }
  set wanted [dict create tie 1]
  foreach {kind master base control} $spare_kinds {
    set count [expr {$shape eq "control" ? $control : $base}]
    if {$count > 0} { dict set wanted $kind $count }
  }
  set good [expr {$found eq "" ? 0 : 1}]
  foreach kind [lsort -unique [concat [dict keys $wanted] [dict keys $found]]] {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    set want [expr {[dict exists $wanted $kind] ? [dict get $wanted $kind] : 0}]
    if {$have != $want} {
      lappend mix_faults "cluster $id holds $have $kind of $want"
      set good 0
    }
  }
  foreach member $members {
    lassign $member kind inst
    dict incr kind_totals $kind
    if {$kind ne "tie" && [[$inst getMaster] getName] ne [dict get $masters $kind]} {
      lappend mix_faults "[$inst getName] is a [[$inst getMaster] getName]"
      set good 0
    }
    if {![is_free $kind $inst spare_${id}_low]} {
      lappend tie_faults [$inst getName]
      set good 0
    }
  }
  if {!$good} continue
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [centre [lindex $member 1]] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set full $id [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
}

set totals [join [lmap {kind master base control} $spare_kinds {
  string cat $kind " " [expr {[dict exists $kind_totals $kind] ? [dict get $kind_totals $kind] : 0}]
}] {, }]
puts "spares: [dict size $clusters] clusters, $control_count of them control clusters, [dict size $full] full"
puts "spares: $totals, tie [expr {[dict exists $kind_totals tie] ? [dict get $kind_totals tie] : 0}]"
foreach {kind master base control} $spare_kinds {
  puts "FIGURE spare_$kind [expr {[dict exists $kind_totals $kind] ? [dict get $kind_totals $kind] : 0}]"
}
rule spare_count [expr {[dict size $clusters] > 0 && [llength $mix_faults] == 0 && [llength $strays] == 0}] \
  "[dict size $clusters] clusters, each with the mix of spare_mix.tcl [lrange [concat $mix_faults $strays] 0 2]"
rule spare_ties [expr {[llength $tie_faults] == 0}] \
  "inputs on the cluster's tie net, flip-flops on the ungated clock, outputs open; [llength $tie_faults] not [lrange $tie_faults 0 2]"

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Every standard cell must have a full cluster's centre within 15 um. Full
# clusters are put in bins of that size, so that a cell within the limit
# finds its nearest cluster in the nine bins around it; a cell that finds
# none there is measured against every cluster.
set limit_um 15.0
set limit [expr {round($limit_um * $dbu)}]
set bins {}
dict for {id cluster} $full {
  lassign $cluster x y
  dict lappend bins "[expr {$x / $limit}],[expr {$y / $limit}]" [list $x $y $id]
}

set worst 0.0
set worst_cell ""
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  incr cells
  lassign [centre $inst] x y
  set nearest ""
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key "[expr {$x / $limit + $dx}],[expr {$y / $limit + $dy}]"
      if {![dict exists $bins $key]} continue
      foreach entry [dict get $bins $key] {
        set distance [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
    }
  }
  if {$nearest eq "" || $nearest > $limit} {
    set nearest ""
    dict for {id cluster} $full {
      set distance [expr {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq ""} { set nearest Inf }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $inst
  }
}
if {$cells == 0} { error "no standard cells in $::env(CBS_SPARE_DEF)" }
set worst_um [expr {$worst / double($dbu)}]
puts [format "FIGURE spare_reach_um %.2f" $worst_um]
if {$worst_cell ne ""} {
  lassign [centre $worst_cell] x y
  set where [format "at %s (%.1f, %.1f um)" [$worst_cell getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
} else {
  set where ""
}
rule spare_reach [expr {$worst <= $limit}] \
  [format "largest distance from a standard cell to a full cluster %.2f um, limit %.1f um, %d cells %s" \
     $worst_um $limit_um $cells $where]

# ----------------------------------------------------------------------------
# Ingress spares for the trial patch
# ----------------------------------------------------------------------------
# Free spares of each kind whose centre lies within spare_patch_reach of a
# register that the trial patch joins, against twice the patch's count.
set anchors {}
set patterns [lmap pattern $spare_patch_registers { string cat "^" $prefix $pattern }]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      lappend anchors [centre $inst]
      break
    }
  }
}
set reach [expr {$spare_patch_reach * $dbu}]
set near {}
dict for {id members} $clusters {
  foreach member $members {
    lassign $member kind inst
    if {![dict exists $spare_patch_counts $kind] || ![is_free $kind $inst spare_${id}_low]} continue
    lassign [centre $inst] x y
    foreach anchor $anchors {
      if {hypot([lindex $anchor 0] - $x, [lindex $anchor 1] - $y) <= $reach} {
        dict incr near $kind
        break
      }
    }
  }
}
set short {}
set counts {}
dict for {kind count} $spare_patch_counts {
  set found [expr {[dict exists $near $kind] ? [dict get $near $kind] : 0}]
  lappend counts "$kind $found/[expr {2 * $count}]"
  puts "FIGURE spare_ingress_$kind $found"
  if {$found < 2 * $count} { lappend short $kind }
}
rule spare_ingress [expr {[llength $anchors] > 0 && [llength $short] == 0}] \
  "free spares within $spare_patch_reach um of the [llength $anchors] registers of the trial patch, found/needed: [join $counts {, }]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_spares: $failures rules failed"
  exit 1
}
puts "check_spares: all rules passed"
exit 0
