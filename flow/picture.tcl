# ============================================================================
# picture.tcl : small PNG of the routed layout
# ============================================================================
# Run in OpenROAD with its GUI (QT_QPA_PLATFORM=offscreen), with CBS_LEFS,
# CBS_LAYOUT_DEF and CBS_PICTURE set.

foreach lef $::env(CBS_LEFS) {
  read_lef $lef
}
read_def $::env(CBS_LAYOUT_DEF)

gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Cells are too small to draw one by one at this size: the wires of M3 to
# M7 show where the logic lies
foreach layer {M1 V1 M2 V2} {
  gui::set_display_controls "Layers/$layer" visible false
}

# The picture needs the area given: the die, in microns
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width 640 $::env(CBS_PICTURE)
