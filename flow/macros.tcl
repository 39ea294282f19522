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

# ----------------------------------------------------------------------------
# Gram banks
# ----------------------------------------------------------------------------
# Carrier c owns banks 2c and 2c+1, which face each other across a 15 um
# channel that holds the carrier's write data and 2:1 read mux. Carriers 0
# and 1 sit on the north edge, carriers 2 and 3 mirrored on the south edge.
set channel 15.0
set pair_gap 2.0
lassign [macro_size [find_instance {u_gram_store\.gen_bank\[0\]\.u_bank\.u_ram}]] bank_width bank_height

for {set bank 0} {$bank < 8} {incr bank} {
  set inst   [find_instance "u_gram_store\\.gen_bank\\\[$bank\\\]\\.u_bank\\.u_ram"]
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

# ----------------------------------------------------------------------------
# Margin monitor
# ----------------------------------------------------------------------------
# The chip's sensor grid fixes its centre at 35% of W and 60% of H. Its
# signal pins on M5 go on M5 tracks.
set monitor [find_instance u_margin_monitor]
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
lassign $keep_box keep_left keep_bottom keep_right keep_top
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $keep_bottom || [$row_box yMin] >= $keep_top} continue
  if {[$row_box xMax] <= $keep_left || [$row_box xMin] >= $keep_right} continue

  set site       [$row getSite]
  set site_width [$site getWidth]
  set name       [$row getName]
  set orient     [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set row_end    [$row_box xMax]
  odb::dbRow_destroy $row

  set west_sites [expr {($keep_left - $row_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$row_x + (($keep_right - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

# ----------------------------------------------------------------------------
# Lane memories
# ----------------------------------------------------------------------------
# Each lane's hypothesis table and survivor list stand on either side of the
# lane's tile with their pins toward it. Lanes 0 and 1 lie west of the
# monitor, lanes 2 and 3 east of it; lanes 0 and 2 on the south half of the
# middle band, lanes 1 and 3 mirrored on the north half. With three lanes the
# north-east tile is left to the east column.
set ingress_width 14.0

# The memories stand three M4 tracks clear of the bank rows. With one track,
# the mirrored banks' 0.024 um offset left 0.024 um between the two macros'
# M4 obstructions, which breaks the M4 spacing rule.
set clearance  [expr {3 * $track}]
set band_south [expr {$bank_height + $clearance}]
set band_north [expr {$die_height - $bank_height}]

set lanes 0
while {[count_instances "gen_lane\\\[$lanes\\\]\\.u_lane\\.u_table\\.u_ram"] == 1} {
  incr lanes
}
puts "Lanes $lanes"

for {set lane 0} {$lane < $lanes} {incr lane} {
  set table [find_instance "gen_lane\\\[$lane\\\]\\.u_lane\\.u_table\\.u_ram"]
  set list  [find_instance "gen_lane\\\[$lane\\\]\\.u_lane\\.u_list\\.u_ram"]
  lassign [macro_size $table] table_width table_height
  lassign [macro_size $list]  list_width  list_height
  set north [expr {$lane % 2}]

  if {$lane < 2} {
    set table_x $ingress_width
    set list_x  [expr {$keep_x1 - $keepout - $list_width}]
    set table_orient [expr {$north ? "R180" : "MY"}]
    set list_orient  [expr {$north ? "MX" : "R0"}]
  } else {
    set list_x  [expr {$keep_x2 + $keepout}]
    set table_x [expr {$bank_row_end - $table_width}]
    set table_orient [expr {$north ? "MX" : "R0"}]
    set list_orient  [expr {$north ? "R180" : "MY"}]
  }

  set table_y [expr {$north ? $band_north - $table_height - $clearance : $band_south}]
  set list_y  [expr {$north ? $band_north - $list_height - $clearance : $band_south}]
  place_on_track $table $table_x $table_y $table_orient
  place_on_track $list  $list_x  $list_y  $list_orient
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
