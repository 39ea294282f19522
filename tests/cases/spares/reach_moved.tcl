# ============================================================================
# reach_moved.tcl : the cluster nearest the die's centre moved onto another
# ============================================================================
set block [ord::get_db_block]
set die   [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set nearest ""
set nearest_distance ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d{3})_tielo$} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest [string range [$inst getName] 6 8]
    set nearest_distance $distance
  }
}
lassign [[$block findInst spare_000_tielo] getLocation] target_x target_y
foreach inst [$block getInsts] {
  if {[string match spare_${nearest}_* [$inst getName]]} { $inst setLocation $target_x $target_y }
}
puts "fault: cluster $nearest moved onto cluster 000"
