# ============================================================================
# views_read.tcl : abstract and timing models read back
# ============================================================================
# Lists what a reader finds in the hand-off LEF and Liberty files, one
# record a line, for flow/views_check.py: pins with their layers and
# rectangles, obstructions, and each model's ports and arcs.

source [file join [file dirname [info script]] level.tcl]
set top     [level top]
set handoff $::env(CBS_HANDOFF)
set records [open $::env(CBS_RECORDS) w]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
read_lef $::env(CBS_TECH_LEF)
read_lef $handoff/$top.lef

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "views_read: no $top in $handoff/$top.lef"
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::micron} }
}

puts $records "size [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      puts $records "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$shape getTechLayer] getName] [microns $shape]"
    }
  }
}
foreach shape [$master getObstructions] {
  puts $records "obstruction [[$shape getTechLayer] getName] [microns $shape]"
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
foreach corner {ss tt ff} {
  set library ${top}_$corner
  read_liberty $handoff/$library.lib
  set cell [lindex [get_lib_cells $library/$top] 0]
  if {$cell eq ""} {
    error "views_read: no cell $top in library $library"
  }
  foreach port [get_lib_pins $library/$top/*] {
    puts $records "model_port $corner [get_name $port] [sta::liberty_port_direction $port]"
  }
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs from] eq "NULL"} continue
    puts $records "model_arc $corner [[$arcs from] bus_name] [[$arcs to] bus_name] [string map {{ } _} [$arcs role]]"
  }
}

puts $records end
close $records
