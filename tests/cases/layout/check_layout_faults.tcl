# ============================================================================
# check_layout_faults.tcl : planted faults for the layout check
# ============================================================================
# Sourced by scripts/check_layout.tcl after the placed DEF is read, with its
# find_macro procedure and the level's prefix. Each edit breaks one rule,
# which must then fail:
#   macro_orientation        bank 5 turned by 90 degrees
#   macro_pins_on_m4_tracks  the same bank's pins leave the M4 tracks
#   gram_banks               the same bank leaves its row
#   keepout_cells            a cell moved onto the monitor
#   pin_sides                in_valid moved to the east edge
#   scan_chains              one flip-flop's scan input left open
#   lane_memories            lane 0's list moved east of its table
#   m2_m4_window             the last two lanes' tables in line with bank 3,
#                            one below the north row and one above the south

set faults_block [ord::get_db_block]
set faults_dbu   [$faults_block getDefUnits]

set faults_bank [find_macro {u_gram_store\.gen_bank\[5\]\..*}]
$faults_bank setPlacementStatus PLACED
$faults_bank setOrient R90

set faults_monitor [[find_macro u_margin_monitor] getBBox]
foreach inst [$faults_block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  $inst setLocation [$faults_monitor xMin] [$faults_monitor yMin]
  break
}

foreach bpin [[$faults_block findBTerm in_valid] getBPins] {
  foreach box [$bpin getBoxes] {
    set faults_layer  [$box getTechLayer]
    set faults_height [expr {[$box yMax] - [$box yMin]}]
    set faults_width  [expr {[$box xMax] - [$box xMin]}]
    set faults_right  [[$faults_block getDieArea] xMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $faults_layer [expr {$faults_right - $faults_width}] 100000 $faults_right [expr {100000 + $faults_height}]
    break
  }
}

foreach inst [$faults_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

set faults_list [find_macro {gen_lane\[0\]\.u_lane\.u_list\..*}]
$faults_list setPlacementStatus PLACED
$faults_list setLocation [expr {60 * $faults_dbu}] [lindex [$faults_list getLocation] 1]

# The three-lane placement carried over to more lanes: the last lane's
# table under bank 3, the one before it above bank 7, at bank 3's east end
# and on the M4 tracks
proc faults_on_track {inst y} {
  set track [expr {round(0.048 * [[ord::get_db_block] getDefUnits])}]
  set offset [expr {[$inst getOrient] in {MX R180} ? $track / 2 : 0}]
  expr {$track * int(ceil(double($y - $offset) / $track)) + $offset}
}
set faults_lanes   [level lanes]
set faults_north   [[find_macro {u_gram_store\.gen_bank\[3\]\..*}] getBBox]
set faults_south   [[find_macro {u_gram_store\.gen_bank\[7\]\..*}] getBBox]
set faults_gap     [expr {round(0.144 * $faults_dbu)}]
set faults_under   [find_macro "gen_lane\\\[[expr {$faults_lanes - 1}]\\\]\\.u_lane\\.u_table\\..*"]
set faults_above   [find_macro "gen_lane\\\[[expr {$faults_lanes - 2}]\\\]\\.u_lane\\.u_table\\..*"]
set faults_table_x [expr {[$faults_north xMax] - [[$faults_under getMaster] getWidth]}]
set faults_height  [[$faults_under getMaster] getHeight]
$faults_under setPlacementStatus PLACED
$faults_under setLocation $faults_table_x \
  [faults_on_track $faults_under [expr {[$faults_north yMin] - $faults_height - $faults_gap}]]
$faults_above setPlacementStatus PLACED
$faults_above setLocation $faults_table_x [faults_on_track $faults_above [expr {[$faults_south yMax] + $faults_gap}]]
