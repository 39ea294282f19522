# ============================================================================
# macros.tcl : Gram banks, lane memories and monitor placement
# ============================================================================
# Fake RAM pins lie on M4 along one vertical edge, with centres on the M4
# tracks in R0. Only R0, MY, MX and R180 keep them horizontal, and MX and R180
# need an origin 0.024 um off the 0.048 um track grid to stay on track.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set track 0.048

source [file join [file dirname [info script]] level.tcl]
set prefix [level_prefix_re]
set lanes  [level lanes]

# Instances by name pattern. Flat names join levels with a dot and may
# carry escapes before brackets, which the match leaves out.
proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${pattern}\$" [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Number of instances whose name matches
proc count_instances {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${pattern}\$" [string map {\\ {}} [$inst getName]]]} { incr count }
  }
  return $count
}

# Place on the M4 track grid and lock
proc place_on_track {inst x y orient} {
  set step 0.048
  set x [expr {round($x / $step) * $step}]
  set y [expr {round($y / $step) * $step}]
  if {$orient in {MX R180}} { set y [expr {$y + $step / 2}] }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

proc macro_size {inst} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Cut the rows that cross a box {x1 y1 x2 y2} in database units, keeping
# the parts west and east of it
proc cut_rows {box} {
  set block [ord::get_db_block]
  lassign $box box_left box_bottom box_right box_top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $box_bottom || [$row_box yMin] >= $box_top} continue
    if {[$row_box xMax] <= $box_left || [$row_box xMin] >= $box_right} continue

    set site       [$row getSite]
    set site_width [$site getWidth]
    set name       [$row getName]
    set orient     [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end    [$row_box xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {($box_left - $row_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + (($box_right - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_end - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# ----------------------------------------------------------------------------
# Gram banks
# ----------------------------------------------------------------------------
# Carrier c owns banks 2c and 2c+1, which face each other across a channel
# that holds the carrier's write data and 2:1 read mux. Carriers 0 and 1 sit
# on the north edge, carriers 2 and 3 mirrored on the south edge.
#
# The channel's mouth carries both banks' read data, the write data and the
# address, about 780 routes. M3, M5 and M7 give it about 50 vertical tracks
# a micron after derating and straps. At 15 um (740 tracks) global routing
# overflowed in the mouth, and at 20 um still by one track in the corner
# beside a bank, where the RAM grid's M5 straps reach past the macro. 22 um
# routed clean.
set channel 22.0
set pair_gap 2.0
lassign [macro_size [find_instance "${prefix}u_gram_store\\.gen_bank\\\[0\\\]\\.u_bank\\.u_ram"]] bank_width bank_height

for {set bank 0} {$bank < 8} {incr bank} {
  set inst   [find_instance "${prefix}u_gram_store\\.gen_bank\\\[$bank\\\]\\.u_bank\\.u_ram"]
  set column [expr {$bank % 4}]
  set pair   [expr {$column / 2}]
  set x [expr {$pair * (2 * $bank_width + $channel + $pair_gap) + ($column % 2) * ($bank_width + $channel)}]
  if {$bank < 4} {
    set y [expr {$die_height - $bank_height}]
    set orient [expr {$column % 2 ? "R0" : "MY"}]
  } else {
    set y 0.0
    set orient [expr {$column % 2 ? "MX" : "R180"}]
  }
  place_on_track $inst $x $y $orient
}
set bank_row_end [expr {2 * (2 * $bank_width + $channel) + $pair_gap}]

# Every route between a carrier's banks and the middle band passes the
# channel's mouth, and many turn along the bank row's edge there. A soft
# blockage keeps the placer's cells out of the mouth, 5 um on either side of
# the row's edge and 3 um past the channel's sides outside the row, so that
# their pins leave the tracks there to those routes.
set mouth      5.0
set mouth_side 3.0
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set west [[find_instance "${prefix}u_gram_store\\.gen_bank\\\[[expr {2 * $carrier}]\\\]\\.u_bank\\.u_ram"] getBBox]
  set east [[find_instance "${prefix}u_gram_store\\.gen_bank\\\[[expr {2 * $carrier + 1}]\\\]\\.u_bank\\.u_ram"] getBBox]
  set edge  [expr {$carrier < 2 ? [$west yMin] : [$west yMax]}]
  set depth [expr {round($mouth * $dbu)}]
  set side  [expr {round($mouth_side * $dbu)}]
  set inner [odb::dbBlockage_create $block [$west xMax] [expr {$edge - $depth}] [$east xMin] [expr {$edge + $depth}]]
  $inner setSoft
  if {$carrier < 2} {
    set outer [odb::dbBlockage_create $block [expr {[$west xMax] - $side}] [expr {$edge - $depth}] [expr {[$east xMin] + $side}] $edge]
  } else {
    set outer [odb::dbBlockage_create $block [expr {[$west xMax] - $side}] $edge [expr {[$east xMin] + $side}] [expr {$edge + $depth}]]
  }
  $outer setSoft
}

# ----------------------------------------------------------------------------
# Margin monitor
# ----------------------------------------------------------------------------
# The chip's sensor grid fixes its centre at 35% of W and 60% of H. Its
# signal pins on M5 go on M5 tracks.
set monitor [find_instance ${prefix}u_margin_monitor]
lassign [macro_size $monitor] monitor_width monitor_height
set monitor_x [expr {round((0.35 * $die_width - $monitor_width / 2) / $track) * $track}]
set monitor_y [expr {round((0.60 * $die_height - $monitor_height / 2) / 0.27) * 0.27}]
place_macro -macro_name [$monitor getName] -location [list $monitor_x $monitor_y] -orientation R0 -exact
$monitor setPlacementStatus LOCKED

# Keep-out: no cells within 4 um, and no signal wires below M5
set keepout 4.0
set keep_x1 [expr {$monitor_x - $keepout}]
set keep_y1 [expr {$monitor_y - $keepout}]
set keep_x2 [expr {$monitor_x + $monitor_width + $keepout}]
set keep_y2 [expr {$monitor_y + $monitor_height + $keepout}]
set keep_box [lmap value [list $keep_x1 $keep_y1 $keep_x2 $keep_y2] { expr {round($value * $dbu)} }]

odb::dbBlockage_create $block {*}$keep_box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keep_box
}

# Rows are cut at the keep-out, so that no tap or filler lands in it
cut_rows $keep_box

# ----------------------------------------------------------------------------
# Lane memories
# ----------------------------------------------------------------------------
# Lanes 0 and 1 lie west of the monitor, lane 0 on the south half of the
# middle band and lane 1 mirrored on the north half. Each has its table and
# list side by side at the west edge, the table's pins toward the tile and
# the list behind the table, with its pins in a channel between the two. A
# list on the other side of a tile stood in line with a bank and closed M2
# and M4 over the whole height of the die, so that every wire across it took
# M6, and global routing overflowed there. The west stack ends at the
# carrier 0 and 2 banks' edge, which keeps the channels' mouths open.
#
# With three lanes, lane 2's table ends at the bank rows' east end and its
# list stands behind it in the east column, on the south half of the middle
# band; the north-east of the band stays free, which leaves M2 and M4 a
# window of about 48 um between the band and the east column.
#
# With four lanes, lanes 2 and 3 stand east of the bank rows, out of line
# with every bank column, where only their own memories block M2 and M4.
# Lane 2's table faces west into the middle band, on its south half, with
# its list behind it. Lane 3's stack lies below it, flush with the south
# edge and mirrored, so that its table faces east into the east column.
set port_strip   4.0
set list_channel 4.0
set east_gap     2.016

# The memories stand three M4 tracks clear of the bank rows. With one track,
# the mirrored banks' 0.024 um offset left 0.024 um between the two macros'
# M4 obstructions, which breaks the M4 spacing rule.
set clearance  [expr {3 * $track}]
set band_south [expr {$bank_height + $clearance}]
set band_north [expr {$die_height - $bank_height}]

set found 0
while {[count_instances "${prefix}gen_lane\\\[$found\\\]\\.u_lane\\.u_table\\.u_ram"] == 1} {
  incr found
}
if {$found != $lanes} {
  utl::error FLW 902 "the netlist has $found lane tables, the level setting $lanes lanes"
}
puts "Lanes $lanes"

for {set lane 0} {$lane < $lanes} {incr lane} {
  set table [find_instance "${prefix}gen_lane\\\[$lane\\\]\\.u_lane\\.u_table\\.u_ram"]
  set list  [find_instance "${prefix}gen_lane\\\[$lane\\\]\\.u_lane\\.u_list\\.u_ram"]
  lassign [macro_size $table] table_width table_height
  lassign [macro_size $list]  list_width  list_height
  set north [expr {$lane % 2}]

  if {$lane < 2} {
    set list_x  $port_strip
    set table_x [expr {$list_x + $list_width + $list_channel}]
    set table_orient [expr {$north ? "R180" : "MY"}]
    set list_orient  [expr {$north ? "R180" : "MY"}]
    set table_y [expr {$north ? $band_north - $table_height - $clearance : $band_south}]
    set list_y  [expr {$north ? $band_north - $list_height - $clearance : $band_south}]
    set channel_x [expr {$list_x + $list_width}]
  } elseif {$lanes == 3} {
    set table_x [expr {$bank_row_end - $table_width}]
    set list_x  [expr {$bank_row_end + $list_channel}]
    set table_orient R0
    set list_orient  R0
    set table_y $band_south
    set list_y  $band_south
    set channel_x $bank_row_end
  } elseif {$lane == 2} {
    set table_x [expr {$bank_row_end + $east_gap}]
    set list_x  [expr {$table_x + $table_width + $list_channel}]
    set table_orient R0
    set list_orient  R0
    set table_y $band_south
    set list_y  $band_south
    set channel_x [expr {$table_x + $table_width}]
  } else {
    set list_x  [expr {$bank_row_end + $east_gap}]
    set table_x [expr {$list_x + $list_width + $list_channel}]
    set table_orient MY
    set list_orient  MY
    set table_y 0.0
    set list_y  0.0
    set channel_x [expr {$list_x + $list_width}]
  }

  place_on_track $table $table_x $table_y $table_orient
  place_on_track $list  $list_x  $list_y  $list_orient

  # The port strip and the list's pin channel are too narrow for taps, so
  # they hold no rows
  set row_bottom [expr {round($list_y * $dbu)}]
  set row_top    [expr {round(($list_y + $list_height) * $dbu)}]
  if {$lane < 2} {
    cut_rows [list 0 $row_bottom [expr {round($table_x * $dbu)}] $row_top]
  } else {
    cut_rows [list [expr {round($channel_x * $dbu)}] $row_bottom [expr {round(($channel_x + $list_channel) * $dbu)}] $row_top]
  }
  # Lane 3's stack and bank 7 leave a strip too narrow for taps between them
  if {$lanes == 4 && $lane == 3} {
    cut_rows [list [expr {round($bank_row_end * $dbu)}] 0 [expr {round($list_x * $dbu)}] [expr {round($bank_height * $dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lassign [$inst getLocation] x y
  puts [format "Macro %-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
