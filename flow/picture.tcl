# ============================================================================
# picture.tcl : placement picture with cells coloured by unit
# ============================================================================
# Run in OpenROAD with its GUI (QT_QPA_PLATFORM=offscreen), with CBS_LEFS,
# CBS_LAYOUT_DEF and CBS_PICTURE set.

source [file join [file dirname [info script]] level.tcl]
set prefix [level prefix]
set lanes  [level lanes]

foreach lef $::env(CBS_LEFS) {
  read_lef $lef
}
read_def $::env(CBS_LAYOUT_DEF)

set block [ord::get_db_block]
if {[$block getName] ne [level top]} {
  utl::error FLW 930 "picture: $::env(CBS_LAYOUT_DEF) holds [$block getName], the level's top is [level top]"
}
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Highlight group, legend colour and legend text of each unit. The GUI has
# eight highlight groups with fixed colours, which the legend repeats. That
# is one group for each unit at three lanes, so the cells of no unit stay
# uncoloured. A fourth lane takes the report's purple, and the report then
# shares the Gram store's green: of the units that could share a colour,
# those two lie furthest apart in the four-lane layout.
set lane_groups {{2 #00ffff} {3 #ff00ff} {4 #ff0000} {6 #800080}}
if {$lanes > [llength $lane_groups]} {
  utl::error FLW 933 "picture: no colour for $lanes lanes"
}
set units [dict create ingress {1 #ffff00 "ingress"} gram {5 #008000 "Gram store"}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set units lane$lane [concat [lindex $lane_groups $lane] [list "lane $lane"]]
}
dict set units sorter {7 #0000ff "sorter"}
dict set units scorer {0 #00ff00 "scorer"}
dict set units report [expr {$lanes > 3 ? {5 #008000 "report"} : {6 #800080 "report"}}]

# Unit of a register or macro by its name, with the level's prefix taken off
proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {![string match "$::prefix*" $name]} {
    return ""
  }
  set name [string range $name [string length $::prefix] end]
  if {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^u_(ingress|gram_store|sorter|scorer|report)\.} $name -> unit]} {
    return [dict get {ingress ingress gram_store gram sorter sorter scorer scorer report report} $unit]
  }
  if {[string first . $name] >= 0} {
    return other
  }
  return ""
}

proc is_logic {inst} {
  expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}
}

# Cells on the same small net, with scan and clock pins left out
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 24} continue
    foreach pin $pins {
      set other [$pin getInst]
      if {$other ne $inst && [is_logic $other]} { lappend found $other }
    }
  }
  return $found
}

# Registers keep their hierarchical names in the flat netlist, but gates and
# repair buffers do not. A gate takes the unit that most of its labelled
# neighbours have, spreading from the registers one logic level at a time.
# Scan chains, clock nets and wide nets cross units, so they carry no votes,
# and the clock and scan enable trees stay uncoloured.
set unit_of  {}
set frontier {}
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  set unit [unit_of_name [$inst getName]]
  if {$unit eq ""} continue
  dict set unit_of $inst $unit
  lappend frontier $inst
}

while {[llength $frontier] > 0} {
  set votes {}
  foreach inst $frontier {
    set unit [dict get $unit_of $inst]
    foreach next [neighbours $inst] {
      if {[dict exists $unit_of $next]} continue
      set count 0
      if {[dict exists $votes $next $unit]} { set count [dict get $votes $next $unit] }
      dict set votes $next $unit [incr count]
    }
  }
  set frontier {}
  dict for {next tally} $votes {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $tally]] 0]
    dict set unit_of $next $best
    lappend frontier $next
  }
}

set counts {}
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  set unit other
  if {[dict exists $unit_of $inst]} { set unit [dict get $unit_of $inst] }
  dict incr counts $unit
  if {[dict exists $units $unit]} {
    gui::highlight_inst [$inst getName] [lindex [dict get $units $unit] 0]
  } elseif {$unit ne "other"} {
    utl::error FLW 931 "picture: unit $unit has no colour"
  }
}
puts "Picture cells: $counts"
foreach unit [dict keys $units] {
  if {![dict exists $counts $unit]} {
    utl::error FLW 936 "picture: no cell of unit $unit"
  }
}

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------
# Cells and macro outlines only. Blockages are left off, because they hatch
# every macro. The keep-out still shows as the box around the monitor.
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" visible false
  }
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible false

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------
set width  800
set margin 1.0
set scale  [expr {($die_width + 2 * $margin) / $width}]

# Lines of text centred on a macro, size in pixels
proc label_macro {inst lines size} {
  global dbu scale
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set step [expr {1.3 * $size * $scale}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $step * ([llength $lines] - 1) / 2.0}]
  foreach line $lines {
    gui::add_label $x $y $line center white $size
    set y [expr {$y - $step}]
  }
}

set labelled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![string match "$prefix*" $name]} {
    utl::error FLW 935 "picture: macro $name lies outside the prefix '$prefix'"
  }
  set name [string range $name [string length $prefix] end]
  if {[regexp {^u_gram_store\.gen_bank\[(\d+)\]\.u_bank\.u_ram$} $name -> bank]} {
    label_macro $inst [list "bank $bank" "carrier [expr {$bank / 2}]"] 13
  } elseif {[regexp {^gen_lane\[(\d+)\]\.u_lane\.u_table\.u_ram$} $name -> lane] && $lane < $lanes} {
    label_macro $inst [list table "lane $lane"] 12
  } elseif {[regexp {^gen_lane\[(\d+)\]\.u_lane\.u_list\.u_ram$} $name -> lane] && $lane < $lanes} {
    label_macro $inst [list list $lane] 12
  } elseif {$name eq "u_margin_monitor"} {
    label_macro $inst [list monitor] 12
  } else {
    utl::error FLW 932 "picture: no label for macro [$inst getName]"
  }
  incr labelled
}
if {$labelled != 9 + 2 * $lanes} {
  utl::error FLW 934 "picture: $labelled macros labelled, [expr {9 + 2 * $lanes}] at $lanes lanes"
}

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
# Rows of five below the outline, a coloured square and the unit's name. A
# tenth entry would put the long last text in the fifth column, which has no
# room for it, so a legend of ten or more takes rows of four.
set legend [dict values $units]
lappend legend {- #808080 "other, not coloured"}
set columns [expr {[llength $legend] > 9 ? 4 : 5}]
set rows    [expr {([llength $legend] + $columns - 1) / $columns}]
set column_width [expr {$width / $columns * $scale}]
set row_height   [expr {22 * $scale}]
set index 0
foreach entry $legend {
  lassign $entry group color text
  set x [expr {2 * $margin + ($index % $columns) * $column_width}]
  set y [expr {-$margin - (1 + $index / $columns) * $row_height}]
  set mark [expr {$group eq "-" ? "\u25a1" : "\u25a0"}]
  gui::add_label $x $y $mark "left center" $color 16
  gui::add_label [expr {$x + 22 * $scale}] $y $text "left center" white 13
  incr index
}

set bottom [expr {-$margin - ($rows + 0.7) * $row_height}]
save_image -area [list -$margin $bottom [expr {$die_width + $margin}] [expr {$die_height + $margin}]] \
  -width $width $::env(CBS_PICTURE)
