# ============================================================================
# views.tcl : hand-off views of the signed-off block
# ============================================================================
# Reads the signed-off DEF with the libraries of the corners in CBS_CORNERS
# and the sign-off extraction of each, then writes the view named by
# CBS_VIEW (lef, sdc or liberty).

source [file join [file dirname [info script]] level.tcl]
set top     [level top]
set output  $::env(CBS_HANDOFF)
set work    $::env(CBS_VIEWS_WORK)
set view    $::env(CBS_VIEW)
set corners $::env(CBS_CORNERS)

# ----------------------------------------------------------------------------
# Signed-off layout and libraries
# ----------------------------------------------------------------------------
foreach lef $::env(CBS_LEFS) {
  read_lef $lef
}

# A session with one corner reads its libraries without corner names.
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(CBS_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(CBS_LIBS_$corners) {
    read_liberty $lib
  }
}

read_def $::env(CBS_DEF)
if {[[ord::get_db_block] getName] ne $top} {
  error "views: $::env(CBS_DEF) holds [[ord::get_db_block] getName], the level's top is $top"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The tool's abstract blocks every layer over the whole die. The M8 and M9
# straps, and the macros with shapes on M8 or M9, are listed for
# flow/views_lef.py, which opens M8 and M9 outside them and keeps only the
# M9 straps as supply pins.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $work/${top}_abstract.lef

  set block  [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set straps [open $work/${top}_straps.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        set corners_um [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $micron} }]
        puts $straps "[$net getName] [$net getSigType] $layer $corners_um"
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set layers [lmap obstruction [$master getObstructions] { [$obstruction getTechLayer] getName }]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    if {"M8" ni $layers && "M9" ni $layers} continue
    set box [$inst getBBox]
    set corners_um [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $micron} }]
    puts $straps "[$inst getName] MACRO M8 $corners_um"
  }
  close $straps
  exit
}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# Every corner is loaded with its extraction before the mode's constraints
# are read against the built tree, so each port budget takes the reference
# register nearest the mean clock arrival at all corners. The written file
# holds that register by name and no call to the sign-off helpers.
if {$view eq "sdc"} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CBS_SPEF_$corner)
  }
  set ::clock_tree_built 1
  set mode $::env(CBS_MODE)
  cd $::env(CBS_ROOT)
  read_sdc constraints/cbs_$mode.sdc
  set_propagated_clock [all_clocks]

  foreach corner $corners {
    puts "Mean clock arrival $mode $corner: [format %.2f [mean_clock_arrival clk $corner]] ps"
  }
  write_sdc -no_timestamp -digits 6 $work/${top}_${mode}_written.sdc

  # The writer names the slow library in every driving cell, which no other
  # corner has, and loads the supply ports, which the netlist does not have.
  # Both are taken out, with the writer's stamp. The timing model gets a
  # copy without driving cells.
  set written [open $work/${top}_${mode}_written.sdc]
  set handoff [open $output/${top}_$mode.sdc w]
  set model   [open $work/${top}_${mode}_model.sdc w]
  while {[gets $written line] >= 0} {
    if {[regexp {^set_load .*\[get_ports \{(VDD|VSS)\}\]$} $line]} continue
    if {[string match "# generated-by*" $line]} continue
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    puts $handoff $line
    if {![string match set_driving_cell* $line]} {
      puts $model $line
    }
  }
  close $written
  close $handoff
  close $model
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# The constraints are the hand-off SDC of mode func without its driving
# cells, which the model would count into every input arc.
if {$view eq "liberty"} {
  set corner $corners
  read_sdc $work/${top}_func_model.sdc
  read_spef $::env(CBS_SPEF_$corner)
  set name ${top}_[string tolower $corner]
  write_timing_model -library_name $name $output/$name.lib
  exit
}

error "views.tcl: unknown view $view"
