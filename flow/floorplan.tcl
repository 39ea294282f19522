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
# The level setting fixes the outline ("W H" in um). The rule's own result
# is printed beside it, and a difference is reported, not used.
source [file join [file dirname [info script]] level.tcl]
lassign [level outline] width height
if {![string is double -strict $width] || ![string is double -strict $height]} {
  error "floorplan: CBS_OUTLINE '[level outline]' is not W H in um"
}

set height_step 2.16
set width_step  0.432
set rule_height [expr {round(sqrt(($cell_area + $macro_area) / (0.53 * 1.3)) / $height_step) * $height_step}]
set rule_width  [expr {round(1.3 * $rule_height / $width_step) * $width_step}]
set width  [format %.3f $width]
set height [format %.3f $height]

set ::env(DIE_AREA)  "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "Outline fixed by the level setting: W %.3f um, H %.3f um (W/H %.3f)" $width $height [expr {$width / $height}]]
puts [format "Outline rule: W %.3f um, H %.3f um" $rule_width $rule_height]
if {abs($rule_width - $width) > 1e-3 || abs($rule_height - $height) > 1e-3} {
  puts "Outline rule differs from the level setting, which is kept"
}
puts [format "Outline cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area $utilization]
