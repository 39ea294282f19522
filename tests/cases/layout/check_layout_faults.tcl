# ============================================================================
# check_layout_faults.tcl : planted faults for the layout check
# ============================================================================
# Sourced by scripts/check_layout.tcl after the placed DEF is read. Each edit
# breaks one rule, which must then fail:
#   macro_orientation        bank 5 turned by 90 degrees
#   macro_pins_on_m4_tracks  the same bank's pins leave the M4 tracks
#   gram_banks               the same bank leaves its row
#   keepout_cells            a cell moved onto the monitor
#   pin_sides                in_valid moved to the east edge
#   scan_chains              one flip-flop's scan input left open
#   lane_memories            lane 0's list moved east of its table

set faults_block [ord::get_db_block]
set faults_dbu   [$faults_block getDefUnits]

foreach inst [$faults_block getInsts] {
  if {[string match {u_gram_store.gen_bank\\\[5\\\].*} [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

set faults_monitor [[$faults_block findInst u_margin_monitor] getBBox]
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

foreach inst [$faults_block getInsts] {
  if {[string match {gen_lane\\\[0\\\].u_lane.u_list.*} [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {60 * $faults_dbu}] [lindex [$inst getLocation] 1]
  }
}
