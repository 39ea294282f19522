# ============================================================================
# spares.tcl : spare cell clusters over the standard-cell rows
# ============================================================================
# Sourced after global placement (POST_GLOBAL_PLACE_TCL), where every cell
# of the logic has a place and legalization is still to come. The scan
# chains were stitched before, so no spare joins a chain.

source [file join [file dirname [info script]] level.tcl]
source [file join [file dirname [info script]] spare_mix.tcl]

namespace eval spares {
  variable block [ord::get_db_block]
  variable dbu   [[ord::get_db_block] getDefUnits]
}

# ----------------------------------------------------------------------------
# Placeable area
# ----------------------------------------------------------------------------
# A cluster is a block of three rows. A place is free when each of its rows
# lies in one row segment and no macro or placement blockage overlaps it:
# the blockages hold the macro halos, the monitor's keep-out and the channel
# mouths.
set spares::rows_high 3
set spares::block_width [expr {round(3.24 * $spares::dbu)}]

set spares::row_height 0
set spares::segments {}
foreach row [$spares::block getRows] {
  set box [$row getBBox]
  dict lappend spares::segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set spares::row_height [$box dy]
}
set spares::site_width [[[lindex [$spares::block getRows] 0] getSite] getWidth]

set spares::obstacles {}
foreach inst [$spares::block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend spares::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockage_count 0
foreach blockage [$spares::block getBlockages] {
  set box [$blockage getBBox]
  lappend spares::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr blockage_count
}
puts "Spares: [dict size $spares::segments] row heights, [llength $spares::obstacles] macros and blockages ($blockage_count blockages)"

# The row segment at height y that holds x1 to x2, or an empty list
proc spares::segment {y x1 x2} {
  variable segments
  if {![dict exists $segments $y]} { return {} }
  foreach segment [dict get $segments $y] {
    lassign $segment left right
    if {$left <= $x1 && $right >= $x2} { return $segment }
  }
  return {}
}

proc spares::is_free {x y} {
  variable rows_high
  variable row_height
  variable block_width
  variable obstacles
  set x2 [expr {$x + $block_width}]
  set y2 [expr {$y + $rows_high * $row_height}]
  for {set row 0} {$row < $rows_high} {incr row} {
    if {[segment [expr {$y + $row * $row_height}] $x $x2] eq ""} { return 0 }
  }
  foreach obstacle $obstacles {
    lassign $obstacle ox1 oy1 ox2 oy2
    if {$ox1 < $x2 && $ox2 > $x && $oy1 < $y2 && $oy2 > $y} { return 0 }
  }
  return 1
}

# Lower-left corner of the free block nearest a wanted centre, within a
# reach, or an empty list. Rows and sites are searched outward in rings.
proc spares::free_place {centre_x centre_y reach} {
  variable rows_high
  variable row_height
  variable block_width
  variable site_width
  variable segments
  set best {}
  set best_distance $reach
  set half_width [expr {$block_width / 2}]
  set half_height [expr {$rows_high * $row_height / 2}]
  set heights {}
  foreach y [dict keys $segments] { lappend heights [list $y [expr {abs($y + $half_height - $centre_y)}]] }
  foreach entry [lsort -integer -index 1 $heights] {
    lassign $entry y dy
    if {$dy >= $best_distance} break
    set origin [lindex [dict get $segments $y] 0 0]
    set step [expr {4 * $site_width}]
    set first [expr {$origin + (($centre_x - $half_width - $origin) / $site_width) * $site_width}]
    for {set offset 0} {$offset <= $best_distance} {incr offset $step} {
      foreach x [list [expr {$first - $offset}] [expr {$first + $offset}]] {
        set distance [expr {hypot($x + $half_width - $centre_x, $dy)}]
        if {$distance >= $best_distance} continue
        if {[is_free $x $y]} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The clusters stand on a triangular grid, the lattice that covers a plane
# with the fewest points for a given reach: rows spaced sqrt(3) / 2 of the
# pitch apart, every other row shifted by half the pitch. Every point lies
# within pitch / sqrt(3) of a grid point, so a pitch of 24 um keeps each
# cell within 13.9 um of a cluster, which leaves 1.1 um of the 15 um reach
# to legalization. A grid point on a macro or a blockage moves to the
# nearest free place within a third of the pitch; the holes that remain
# are filled below.
set reach_um  15.0
set pitch     [expr {round(24.0 * $spares::dbu)}]
set row_pitch [expr {round(24.0 * sqrt(3.0) / 2.0 * $spares::dbu)}]
set die       [$spares::block getDieArea]

# Clusters: dict of index -> {x y region}, x y the block's lower-left corner
set spares::clusters {}
proc spares::add_cluster {place region} {
  variable clusters
  variable obstacles
  variable block_width
  variable rows_high
  variable row_height
  lassign $place x y
  set index [dict size $clusters]
  dict set clusters $index [list $x $y $region]
  lappend obstacles [list $x $y [expr {$x + $block_width}] [expr {$y + $rows_high * $row_height}]]
  return $index
}

set grid_points {}
for {set row 0} {[set y [expr {[$die yMin] + $row_pitch / 2 + $row * $row_pitch}]] <= [$die yMax]} {incr row} {
  set shift [expr {$row % 2 ? 0 : $pitch / 2}]
  for {set column 0} {[set x [expr {[$die xMin] + $shift + $column * $pitch}]] <= [$die xMax]} {incr column} {
    lappend grid_points [list $x $y]
  }
}
set grid_index {}
foreach point $grid_points {
  set place [spares::free_place {*}$point [expr {$pitch / 3}]]
  if {$place eq ""} continue
  dict set grid_index $point [spares::add_cluster $place base]
}
puts "Spares: triangular grid of [llength $grid_points] points at [expr {$pitch / double($spares::dbu)}] um,\
  [dict size $spares::clusters] on free rows"

# ----------------------------------------------------------------------------
# Control regions
# ----------------------------------------------------------------------------
# The ingress, the report and the scorer's control (its registers outside
# the datapath core u_core, which decide and issue) are found by their
# registers' names. A unit's region is the set of grid points nearest which
# 90% of its registers lie, taken from the fullest point down. Each grid
# point of a region becomes a control cluster and gets a second one at the
# centre of the grid triangle above and right of it, which doubles the
# density there.
set prefix [level_prefix_re]
set units [list \
  ingress "^${prefix}u_ingress\\." \
  report  "^${prefix}u_report\\." \
  scorer  "^${prefix}u_scorer\\.(?!u_core\\.)"]

proc spares::nearest_point {points x y} {
  set best {}
  set best_distance {}
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

set region_points {}
dict for {unit pattern} $units {
  set counts {}
  set total 0
  foreach inst [$spares::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    dict incr counts [spares::nearest_point $grid_points $x $y]
    incr total
  }
  if {$total == 0} { utl::error FLW 951 "no registers of the $unit found by $pattern" }
  set taken 0
  set points {}
  foreach {point count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {$taken >= 0.9 * $total} break
    lappend points $point
    incr taken $count
  }
  dict set region_points $unit $points
  puts "Spares: $unit region of [llength $points] grid points holding $taken of $total registers"
}

set doubled {}
dict for {unit points} $region_points {
  foreach point $points {
    if {[dict exists $grid_index $point]} {
      set index [dict get $grid_index $point]
      if {[lindex [dict get $spares::clusters $index] 2] eq "base"} {
        dict set spares::clusters $index [lreplace [dict get $spares::clusters $index] 2 2 $unit]
      }
    }
    if {[dict exists $doubled $point]} continue
    dict set doubled $point 1
    lassign $point x y
    set place [spares::free_place [expr {$x + $pitch / 2}] [expr {$y + $row_pitch / 3}] [expr {$pitch / 3}]]
    if {$place eq ""} {
      puts "Spares: no free place for the second $unit cluster beside [expr {$x / double($spares::dbu)}],\
        [expr {$y / double($spares::dbu)}] um"
      continue
    }
    spares::add_cluster $place $unit
  }
}

# ----------------------------------------------------------------------------
# Holes
# ----------------------------------------------------------------------------
# A cell farther than the reach, less a 1 um margin for legalization, from
# every cluster centre gets a cluster at the free place nearest it. Cells
# are taken on a 1 um raster, and clusters are looked up in bins of the
# reach, so that only the nine bins around a cell need a look.
proc spares::centre {index} {
  variable clusters
  variable block_width
  variable rows_high
  variable row_height
  lassign [dict get $clusters $index] x y
  list [expr {$x + $block_width / 2}] [expr {$y + $rows_high * $row_height / 2}]
}

# A cell that global placement left off the rows (port buffers over a
# macro, say) has no place yet and is not counted.
set limit [expr {round(($reach_um - 1.0) * $spares::dbu)}]
set row_origin [tcl::mathfunc::min {*}[dict keys $spares::segments]]
set points {}
foreach inst [$spares::block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_y [expr {$middle_y - ($middle_y - $row_origin) % $spares::row_height}]
  if {[spares::segment $row_y $middle_x $middle_x] eq ""} continue
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $spares::dbu)}]
  set y [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $spares::dbu)}]
  dict set points "$x,$y" 1
}

# The clock tree step puts a buffer beside each RAM clock pin, up to 3 um
# outside the macro's pin edge, after the spares are placed. The nearest
# row to each such place counts as a cell.
proc spares::nearest_row {x y} {
  variable segments
  variable row_height
  set best {}
  set best_distance {}
  dict for {row_y row_segments} $segments {
    foreach segment $row_segments {
      lassign $segment left right
      set near_x [expr {min(max($x, $left), $right)}]
      set distance [expr {hypot($near_x - $x, $row_y + $row_height / 2 - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $near_x [expr {$row_y + $row_height / 2}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

foreach inst [$spares::block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} continue
  set box [$inst getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 3 * $spares::dbu}]
  } else {
    set x [expr {[$box xMax] + 3 * $spares::dbu}]
  }
  lassign [spares::nearest_row $x $pin_y] x y
  dict set points "[expr {round($x / double($spares::dbu))}],[expr {round($y / double($spares::dbu))}]" 1
}

proc spares::bins {limit} {
  variable clusters
  set bins {}
  foreach index [dict keys $clusters] {
    lassign [centre $index] x y
    dict lappend bins "[expr {$x / $limit}],[expr {$y / $limit}]" [list $x $y]
  }
  return $bins
}

proc spares::farthest {points limit} {
  variable dbu
  set bins [bins $limit]
  set worst {}
  set worst_distance $limit
  foreach point [dict keys $points] {
    lassign [split $point ,] x y
    set x [expr {$x * $dbu}]
    set y [expr {$y * $dbu}]
    set bin_x [expr {$x / $limit}]
    set bin_y [expr {$y / $limit}]
    set nearest ""
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
        if {![dict exists $bins $key]} continue
        foreach centre [dict get $bins $key] {
          set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
          if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
      }
    }
    if {$nearest eq "" || $nearest > $worst_distance} {
      set worst [list $x $y]
      set worst_distance [expr {$nearest eq "" ? 2 * $limit : $nearest}]
    }
  }
  return $worst
}

set holes 0
while {[set hole [spares::farthest $points $limit]] ne ""} {
  lassign $hole x y
  set place [spares::free_place $x $y $limit]
  if {$place eq ""} {
    utl::error FLW 952 "no free place for a cluster within [expr {$limit / double($spares::dbu)}] um of the cell at\
      [expr {$x / double($spares::dbu)}], [expr {$y / double($spares::dbu)}] um"
  }
  spares::add_cluster $place base
  incr holes
  if {$holes > 100} { utl::error FLW 953 "more than 100 clusters needed to fill holes in the grid" }
}
puts "Spares: $holes clusters added in holes of the grid"

# ----------------------------------------------------------------------------
# Ingress spares for the trial patch
# ----------------------------------------------------------------------------
# Within the patch's reach of the registers that it joins, the ingress must
# hold twice the trial patch's gates of each kind. Control clusters are
# added at the joined register nearest their centroid until it does.
proc spares::kind_count {kinds region} {
  set counts {}
  foreach {kind master base control} $kinds {
    dict set counts $kind [expr {$region eq "base" ? $base : $control}]
  }
  return $counts
}

set anchors {}
set patterns [lmap pattern $spare_patch_registers { string cat "^" $prefix $pattern }]
foreach inst [$spares::block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      set box [$inst getBBox]
      lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
if {[llength $anchors] == 0} { utl::error FLW 954 "no register of the trial patch found by $spare_patch_registers" }
set reach [expr {round(($spare_patch_reach - 1.0) * $spares::dbu)}]

proc spares::near_anchors {index anchors reach} {
  lassign [centre $index] x y
  foreach anchor $anchors {
    if {hypot([lindex $anchor 0] - $x, [lindex $anchor 1] - $y) <= $reach} { return 1 }
  }
  return 0
}

set sum_x 0
set sum_y 0
foreach anchor $anchors { incr sum_x [lindex $anchor 0]; incr sum_y [lindex $anchor 1] }
set mean_x [expr {$sum_x / [llength $anchors]}]
set mean_y [expr {$sum_y / [llength $anchors]}]
set middle [lindex [lsort -real -index 2 [lmap anchor $anchors {
  list {*}$anchor [expr {hypot([lindex $anchor 0] - $mean_x, [lindex $anchor 1] - $mean_y)}]
}]] 0]

set added 0
while 1 {
  set have {}
  dict for {index cluster} $spares::clusters {
    if {![spares::near_anchors $index $anchors $reach]} continue
    dict for {kind count} [spares::kind_count $spare_kinds [lindex $cluster 2]] { dict incr have $kind $count }
  }
  set short {}
  dict for {kind count} $spare_patch_counts {
    set found [expr {[dict exists $have $kind] ? [dict get $have $kind] : 0}]
    if {$found < 2 * $count} { lappend short "$kind $found of [expr {2 * $count}]" }
  }
  if {[llength $short] == 0} break
  if {$added >= 20} { utl::error FLW 955 "ingress spares still short after 20 clusters: $short" }
  set place [spares::free_place [lindex $middle 0] [lindex $middle 1] $reach]
  if {$place eq ""} { utl::error FLW 956 "no free place within the patch's reach of the ingress: $short" }
  spares::add_cluster $place ingress
  incr added
}
puts "Spares: $added clusters added for the trial patch, [llength $anchors] registers joined by it"
puts "Spares: within [expr {$reach / double($spares::dbu)}] um of them, kind found and needed:\
  [join [lmap {kind count} $spare_patch_counts { string cat $kind " " [dict get $have $kind] "/" [expr {2 * $count}] }] {, }]"

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Spare flip-flops join the net that clocks the ungated registers: the one
# that reaches the clock port through buffers alone and feeds most flops.
proc spares::ungated {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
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

set clock_sinks {}
foreach inst [$spares::block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} { dict incr clock_sinks [$net getName] }
}
set clock_net NULL
set clock_count 0
dict for {name count} $clock_sinks {
  set net [$spares::block findNet $name]
  if {$count > $clock_count && [spares::ungated $net]} {
    set clock_net $net
    set clock_count $count
  }
}
if {$clock_net eq "NULL"} { utl::error FLW 957 "no ungated clock net on the registers" }
puts "Spares: flip-flops clocked by net [$clock_net getName], which clocks $clock_count registers"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Clusters are numbered from the south-west, row by row. Each cell is put in
# the row of the block with the least width taken so far, widest first, and
# legalization then moves it to a free site nearby. Gates and the tie cell
# are dont_touch once connected, so that no repair sizes, buffers or removes
# them; the flip-flops stay free for the tree builder.
set db [ord::get_db]
set tie [$db findMaster $spare_tie_master]
if {$tie eq "NULL"} { utl::error FLW 958 "no master $spare_tie_master" }
set kind_master {}
foreach {kind master base control} $spare_kinds {
  if {[$db findMaster $master] eq "NULL"} { utl::error FLW 958 "no master $master for spare kind $kind" }
  dict set kind_master $kind [$db findMaster $master]
}

set order [lsort -index 1 -integer [lsort -index 0 -integer [lmap {index cluster} $spares::clusters { list {*}$cluster }]]]
set totals {}
set area 0.0
set cells 0
set number 0
foreach cluster $order {
  lassign $cluster x y region
  set id [format %03d $number]
  incr number

  set low [odb::dbNet_create $spares::block spare_${id}_low]
  set members [list [list [odb::dbInst_create $spares::block $tie spare_${id}_tielo] tie]]
  dict for {kind count} [spares::kind_count $spare_kinds $region] {
    for {set n 0} {$n < $count} {incr n} {
      lappend members [list [odb::dbInst_create $spares::block [dict get $kind_master $kind] spare_${id}_${kind}_$n] $kind]
      dict incr totals "$kind $region"
    }
  }

  set widths [lsort -integer -decreasing -index 2 [lmap member $members {
    list {*}$member [[[lindex $member 0] getMaster] getWidth]
  }]]
  set taken [lrepeat $spares::rows_high 0]
  foreach entry $widths {
    lassign $entry inst kind width
    set row 0
    for {set r 1} {$r < $spares::rows_high} {incr r} {
      if {[lindex $taken $r] < [lindex $taken $row]} { set row $r }
    }
    set row_y [expr {$y + $row * $spares::row_height}]
    set segment [spares::segment $row_y $x [expr {$x + $spares::block_width}]]
    $inst setOrient [lindex $segment 2]
    $inst setLocation [expr {$x + [lindex $taken $row]}] $row_y
    $inst setPlacementStatus PLACED
    lset taken $row [expr {[lindex $taken $row] + $width}]

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "sdf" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$kind eq "tie" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {$kind ne "tie" && [$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {$kind ne "sdf"} { $inst setDoNotTouch 1 }
    set area [expr {$area + $width * [[$inst getMaster] getHeight] / double($spares::dbu) / $spares::dbu}]
    incr cells
  }
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set regions {base ingress report scorer}
set region_clusters {}
foreach cluster $order { dict incr region_clusters [lindex $cluster 2] }
puts [format "Spares: %-8s %6s %8s %7s %7s %6s" kind base ingress report scorer total]
puts [format "Spares: %-8s %6s %8s %7s %7s %6d" clusters {*}[lmap region $regions {
  expr {[dict exists $region_clusters $region] ? [dict get $region_clusters $region] : 0}
}] [llength $order]]
foreach {kind master base control} $spare_kinds {
  set counts [lmap region $regions { expr {[dict exists $totals "$kind $region"] ? [dict get $totals "$kind $region"] : 0} }]
  puts [format "Spares: %-8s %6d %8d %7d %7d %6d" $kind {*}$counts [tcl::mathop::+ {*}$counts]]
}
puts [format "Spares: %d clusters, %d cells with the tie cells, %.1f um2" [llength $order] $cells $area]
