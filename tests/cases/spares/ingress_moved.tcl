# ============================================================================
# ingress_moved.tcl : the clusters by the trial patch's registers moved away
# ============================================================================
# Every cluster with a spare within 25 um of an ingress register goes onto
# cluster 000 in the south-west corner.
source flow/level.tcl
set block  [ord::get_db_block]
set prefix [level_prefix_re]
set reach  [expr {25.0 * [$block getDefUnits]}]
set anchors {}
foreach inst [$block getInsts] {
  if {[regexp "^${prefix}u_ingress\\." [string map {\\ {}} [$inst getName]]]} { lappend anchors [$inst getLocation] }
}
set moved {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d{3})_} [$inst getName] -> id]} continue
  lassign [$inst getLocation] x y
  foreach anchor $anchors {
    if {hypot([lindex $anchor 0] - $x, [lindex $anchor 1] - $y) <= $reach} {
      dict set moved $id 1
      break
    }
  }
}
lassign [[$block findInst spare_000_tielo] getLocation] target_x target_y
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d{3})_} [$inst getName] -> id] && [dict exists $moved $id]} {
    $inst setLocation $target_x $target_y
  }
}
puts "fault: [dict size $moved] clusters moved onto cluster 000"
