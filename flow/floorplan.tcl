# ============================================================================
# floorplan.tcl : block outline from cell and macro area
# ============================================================================
# The outline is W x H with W = 1.3 H and (cell area + macro area) = 0.53 W H
# at the first placement. H is a multiple of 2.16 um (rows of 0.27 um and
# M4 tracks of 0.048 um), W a multiple of 0.432 um (sites of 0.054 um and M5
# tracks of 0.048 um). Every flip-flop counts at its scan twin's area, since
# the twins replace them before the first placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# CBS_OUTLINE, once set, fixes the outline ("W H" in um).
if {[info exists ::env(CBS_OUTLINE)] && $::env(CBS_OUTLINE) ne ""} {
  lassign $::env(CBS_OUTLINE) width height
  set source "fixed by CBS_OUTLINE"
} else {
  set height_step 2.16
  set width_step  0.432
  set height_raw [expr {sqrt(($cell_area + $macro_area) / (0.53 * 1.3))}]
  set height     [expr {round($height_raw / $height_step) * $height_step}]
  set width      [expr {round(1.3 * $height / $width_step) * $width_step}]
  set source "from the synthesized cell area"
}
set width  [format %.3f $width]
set height [format %.3f $height]

set ::env(DIE_AREA)  "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "Outline %s: W %.3f um, H %.3f um (W/H %.3f)" $source $width $height [expr {$width / $height}]]
puts [format "Outline cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area $utilization]
