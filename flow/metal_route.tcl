# ============================================================================
# metal_route.tcl : route the changed nets with all other wiring held
# ============================================================================

set_thread_count $::env(CBS_THREADS)
source $::env(CBS_METAL_HOOK)
foreach lef $::env(CBS_METAL_LEFS) { read_lef $lef }
read_def $::env(CBS_METAL_INPUT)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set reports $::env(CBS_METAL_REPORTS)
file mkdir $reports
set start [clock milliseconds]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Open layers take the changed nets' wiring. A via counts on its cut layer,
# so a V1 via may land on an M1 pin.
set open_metals {M2 M3 M4 M5}
set open_cuts   {V1 V2 V3 V4}
set route_layers "[lindex $open_metals 0]-[lindex $open_metals end]"

proc cut_layer {via} {
  global cut_of
  if {![info exists cut_of($via)]} {
    set cut_of($via) ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} { set cut_of($via) [$layer getName] }
    }
  }
  return $cut_of($via)
}

# Shapes of a net's wiring as {via VIA X Y}, {block_via VIA X Y} and
# {rect LAYER X1 Y1 X2 Y2}
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list block_via [$shape getVia] {*}[$shape getViaXY]]
      }
    } else {
      set box [$shape getBox]
      lappend shapes [list rect [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc shape_layer {shape} {
  if {[lindex $shape 0] ne "rect"} { return [cut_layer [lindex $shape 1]] }
  return [[lindex $shape 1] getName]
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set changed {}
set list_file [open $::env(CBS_METAL_NETS)]
foreach name [split [read $list_file] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 971 "changed net $name is not in the design" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 972 "changed net $name is a supply or special net"
  }
  dict set changed $name $net
}
close $list_file
puts "Metal route: [dict size $changed] changed nets"

# ----------------------------------------------------------------------------
# Held-layer hazard
# ----------------------------------------------------------------------------
# A changed net whose old wiring lies on a held layer would change that
# layer once its wiring is replaced. Such nets are listed, and the step
# stops unless CBS_METAL_HAZARD is report, which drops those shapes. Held
# shapes kept as FIXED wire were left as dead ends by the router.
set hazards {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set counts {}
  foreach shape [wire_shapes $wire] {
    set layer [shape_layer $shape]
    if {$layer ni $open_metals && $layer ni $open_cuts} { dict incr counts $layer }
  }
  if {[dict size $counts] > 0} { dict set hazards $name $counts }
}
set hazard_file [open $reports/held_hazards.txt w]
dict for {name counts} $hazards {
  puts $hazard_file "$name $counts"
  puts "Metal route: hazard: old wiring of $name has held shapes ($counts)"
}
close $hazard_file

set hazard_action [expr {[info exists ::env(CBS_METAL_HAZARD)] ? $::env(CBS_METAL_HAZARD) : "stop"}]
if {$hazard_action ni {stop report}} {
  utl::error FLW 976 "CBS_METAL_HAZARD is $hazard_action, not stop or report"
}
if {[dict size $hazards] > 0 && $hazard_action eq "stop"} {
  utl::error FLW 973 "[dict size $hazards] changed nets have old wiring on held layers (see $reports/held_hazards.txt)"
}

# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------
# The router moves regular wires of other nets, fixed or not, so every other
# net becomes special and its shapes special wires, which it treats as
# obstructions.
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] ne "rect"} {
        odb::dbSBox_create $swire {*}[lrange $shape 1 3] NONE
      } else {
        odb::dbSBox_create $swire {*}[lrange $shape 1 5] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Metal route: $held nets held, $held_shapes shapes as special wires"

# ----------------------------------------------------------------------------
# Vias on pins
# ----------------------------------------------------------------------------
# A V1 via moved on a pin counts as a change of M1 in the sign-off's layer
# comparison, although its M1 enclosure lies inside the pin. Each via of the
# old wiring that lands on a pin of a changed net (V1 on M1, or V2 on the M2
# of a scan flip-flop or full adder) is therefore kept, on the pin's present
# net, and the router joins it. V1 vias are FIXED wire, because the router
# moved a third of them as plain routed wire. V2 vias stay routed wire: kept
# FIXED, some were left as dead ends, and left out, the router reached
# their M2 pins through new V1 vias.
set pins {}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pins [list $net [$layer getName] $rect]
    }
  }
}
set seeds {}
set pin_vias 0
set lost_vias {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] ne "via"} continue
    lassign $shape kind via x y
    set bottom [[$via getBottomLayer] getName]
    set owner NULL
    foreach pin $pins {
      lassign $pin pin_net pin_layer rect
      if {$pin_layer eq $bottom &&
          [odb::Rect_xMin $rect] <= $x && $x <= [odb::Rect_xMax $rect] &&
          [odb::Rect_yMin $rect] <= $y && $y <= [odb::Rect_yMax $rect]} {
        set owner $pin_net
        break
      }
    }
    set first_cut [expr {[cut_layer $via] eq "V1"}]
    incr pin_vias $first_cut
    if {$owner ne "NULL"} {
      dict lappend seeds [$owner getName] [list $via $x $y]
    } elseif {$first_cut} {
      lappend lost_vias "$name [$via getName] $x $y"
    }
  }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set dbu [$tech getDbUnitsPerMicron]

# Pin vias as a net's only wiring, the V1 vias FIXED but for those within
# a micron of a box in free
proc seed_vias {net free} {
  global seeds dbu
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {![dict exists $seeds [$net getName]]} return
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach seed [lsort -unique [dict get $seeds [$net getName]]] {
    lassign $seed via x y
    set type [expr {[cut_layer $via] eq "V1" ? "FIXED" : "ROUTED"}]
    foreach box $free {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 - $dbu && $x <= $x2 + $dbu && $y >= $y1 - $dbu && $y <= $y2 + $dbu} { set type ROUTED }
    }
    $encoder newPath [$via getBottomLayer] $type
    $encoder addPoint $x $y
    $encoder addTechVia $via
  }
  $encoder end
}

# Violations of the last route, and the boxes of each changed net named
proc violations {report} {
  global changed dbu
  set count 0
  set boxes {}
  set names {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} { incr count }
    if {[regexp {srcs:} $line]} {
      set names {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {[dict exists $changed $name]} { lappend names $name }
      }
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line match x1 y1 x2 y2]} {
      set box {}
      foreach value [list $x1 $y1 $x2 $y2] { lappend box [expr {round($value * $dbu)}] }
      foreach name $names { dict lappend boxes $name $box }
    }
  }
  close $stream
  return [list $count $boxes]
}

dict for {name net} $changed { seed_vias $net {} }
set cells_before [llength [$block getInsts]]

set_routing_layers -signal $route_layers
global_route -guide_file $reports/metal_route.guide
detailed_route -output_drc $reports/metal_route_drc.rpt \
  -bottom_routing_layer [lindex $open_metals 0] -top_routing_layer [lindex $open_metals end] \
  -verbose 1 {*}$metal_route_options

# A fixed pin via can leave a violation that no route mends. The nets named
# in the violations are routed once more, with their pin vias near the
# violations free.
lassign [violations $reports/metal_route_drc.rpt] count boxes
if {$count > 0} {
  file copy -force $reports/metal_route_drc.rpt $reports/metal_route_drc_first.rpt
  puts "Metal route: $count violations; [dict size $boxes] nets routed again with pin vias near them free"
  dict for {name free} $boxes { seed_vias [dict get $changed $name] $free }
  detailed_route -output_drc $reports/metal_route_drc.rpt \
    -bottom_routing_layer [lindex $open_metals 0] -top_routing_layer [lindex $open_metals end] \
    -verbose 1 {*}$metal_route_options
  lassign [violations $reports/metal_route_drc.rpt] count boxes
}
if {$count > 0} { utl::error FLW 980 "$count violations after routing (see $reports/metal_route_drc.rpt)" }

# ----------------------------------------------------------------------------
# Result checks
# ----------------------------------------------------------------------------
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 974 "routing changed the cell count from $cells_before to [llength [$block getInsts]]"
}
set faults 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      puts "Metal route: $name has no wiring"
      incr faults
    }
    continue
  }
  foreach shape [wire_shapes $wire] {
    set layer [shape_layer $shape]
    if {$layer ni $open_metals && $layer ni $open_cuts} {
      puts "Metal route: $name has a shape on $layer"
      incr faults
    }
  }
}
if {$faults > 0} { utl::error FLW 975 "$faults faults in the changed nets' wiring" }
set wiring_faults [metal_wiring_faults]
if {$wiring_faults > 0} { utl::error FLW 979 "$wiring_faults opens, dead ends or rings after routing" }

# V1 vias against those of the old wiring
set kept 0
set added {}
dict for {name net} $changed {
  set old {}
  if {[dict exists $seeds $name]} {
    foreach seed [dict get $seeds $name] {
      if {[cut_layer [lindex $seed 0]] eq "V1"} { dict set old "[[lindex $seed 0] getName] [lrange $seed 1 2]" 1 }
    }
  }
  set wire [$net getWire]
  foreach shape [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}] {
    if {[lindex $shape 0] ne "via" || [cut_layer [lindex $shape 1]] ne "V1"} continue
    set key "[[lindex $shape 1] getName] [lrange $shape 2 3]"
    if {[dict exists $old $key]} {
      incr kept
      dict unset old $key
    } else {
      lappend added "$name $key"
    }
  }
  dict for {key value} $old { lappend lost_vias "$name $key" }
}
set via_file [open $reports/pin_vias.txt w]
foreach item $added { puts $via_file "new $item" }
foreach item $lost_vias { puts $via_file "gone $item" }
close $via_file
puts "Metal route: V1 vias: $pin_vias in the old wiring, $kept kept, [llength $added] new, [llength $lost_vias] gone"
puts "Metal route: [dict size $changed] nets routed on $route_layers in [expr {([clock milliseconds] - $start) / 1000.0}] s"

write_def $::env(CBS_METAL_OUTPUT)
