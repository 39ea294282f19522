# ============================================================================
# rank_eco.tcl : functional ECO on the routed four-lane block
# ============================================================================
# Two steps, by CBS_ECO_STEP. "patch" reads the start database
# CBS_ECO_INPUT and the patch CBS_ECO_PATCH (a Tcl dict written by
# scripts/eco_patch.py), adds the new cells, reconnects the changed
# endpoints, removes dead gates, places, clocks and stitches the new cells,
# routes the changed nets and writes CBS_ECO_OUTPUT. "def" writes a database
# as DEF for the sign-off extraction. flow/rank_eco_repair.tcl repairs the
# result on that extraction.

source $::env(SCRIPTS_DIR)/load.tcl

set step  $::env(CBS_ECO_STEP)
set input $::env(CBS_ECO_INPUT)

if {$step eq "def"} {
  load_design $input 5_1_grt.sdc
  write_def $::env(CBS_ECO_DEF)
  exit
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$input
set block [ord::get_db_block]
set db    [ord::get_db]

source [file join [file dirname [info script]] rank_eco_procs.tcl]

# ----------------------------------------------------------------------------
# Patch step: read the patch
# ----------------------------------------------------------------------------
set patch [string trim [read [open $::env(CBS_ECO_PATCH)]]]
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }
set new_cells {}

# Fill comes out before the edits, and the global router follows them
remove_fillers
global_route -start_incremental

# Names in the database keep the escaped brackets of the netlist's escaped
# identifiers, and a net's name holds only word characters
proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc net_name {text} {
  regsub -all {[^A-Za-z0-9_]} $text _
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { utl::error FLW 952 "no instance $name in the block" }
  return $inst
}

# The net that a patch reference names
proc net_of {reference} {
  set block [ord::get_db_block]
  switch [dict get $reference kind] {
    port {
      set bterm [$block findBTerm [dict get $reference name]]
      if {$bterm eq "NULL"} { utl::error FLW 953 "no port [dict get $reference name]" }
      return [$bterm getNet]
    }
    pin - gate - new_register {
      set inst  [find_inst [dict get $reference inst]]
      set iterm [$inst findITerm [dict get $reference pin]]
      set net   [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [net_name "eco_rank_net_[dict get $reference inst]_[dict get $reference pin]"]]
        $iterm connect $net
      }
      return $net
    }
    default {
      utl::error FLW 954 "patch reference of kind [dict get $reference kind] is not handled"
    }
  }
}


# ----------------------------------------------------------------------------
# New registers, as scan flip-flops of the same threshold voltage
# ----------------------------------------------------------------------------
foreach register [dict get $patch registers_added] {
  set name [dict get $register name]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [dict get $register master] -> drive vt]} {
    utl::error FLW 956 "new register $name is a [dict get $register master], which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [master_of SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
  set net  [odb::dbNet_create $block [net_name "eco_rank_q_$name"]]
  [$inst findITerm QN] connect $net
  dict set new_cells [db_name $name] register
}

# ----------------------------------------------------------------------------
# New gates, each after the gates it reads
# ----------------------------------------------------------------------------
foreach gate [dict get $patch gates_added] {
  set name [dict get $gate name]
  set inst [odb::dbInst_create $block [master_of [dict get $gate master]] $name]
  [$inst findITerm [dict get $gate output]] connect [odb::dbNet_create $block "${name}_[dict get $gate output]"]
  dict set new_cells $name gate
}
foreach gate [dict get $patch gates_added] {
  set inst [find_inst [dict get $gate name]]
  dict for {pin reference} [dict get $gate inputs] {
    set net [net_of $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
foreach register [dict get $patch registers_added] {
  set inst [find_inst [dict get $register name]]
  dict for {pin reference} [dict get $register inputs] {
    set net [net_of $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
puts "ECO patch: [llength [dict get $patch registers_added]] registers added"
puts "ECO patch: [llength [dict get $patch gates_added]] gates added"

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------
set released {}
foreach item [dict get $patch reconnect] {
  set inst_name [dict get $item inst]
  if {$inst_name eq "port"} {
    utl::error FLW 957 "output port [dict get $item pin] changed; the patch step does not reconnect ports"
  }
  set iterm [[find_inst $inst_name] findITerm [dict get $item pin]]
  set old_net [$iterm getNet]
  set new_net [net_of [dict get $item driver]]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    touch $old_net
    lappend released $old_net
  }
  $iterm connect $new_net
  touch $new_net
}
puts "ECO patch: [llength [dict get $patch reconnect]] endpoints reconnected"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# A gate none of whose outputs drives a load is removed, and then its input
# nets are looked at in turn. Registers, macros and the clock tree stay.
set removed {}
set names {}
foreach net $released { lappend names [$net getName] }
while {[llength $names] > 0} {
  set names [lassign $names name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads_of $net] > 0} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]] == 0} {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      dict unset ::dirty $name
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  if {[is_storage $inst]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} { set busy 1 }
  }
  if {$busy} continue
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} continue
    $iterm disconnect
    touch $other
    lappend names [$other getName]
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
set removed_kinds {}
foreach item $removed {
  regsub {x[0-9p]+f?_ASAP7.*} [lindex $item 1] {} kind
  dict incr removed_kinds $kind
}
puts "ECO patch: [llength $removed] dead gates removed ($removed_kinds)"
set removed_file [open $::env(CBS_ECO_REMOVED) w]
foreach item $removed { puts $removed_file [lindex $item 0] }
close $removed_file

# ----------------------------------------------------------------------------
# Placement beside fan-in and fan-out
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells it connects to. Cells
# that touch only other new cells take their neighbours' mean in a later
# pass. Legalization then moves only new cells.
set pending [dict keys $new_cells]
for {set pass 0} {$pass < 20 && [llength $pending] > 0} {incr pass} {
  set left {}
  foreach name $pending {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
        if {[dict exists $new_cells [$peer getName]] && [lsearch -exact $pending [$peer getName]] >= 0} continue
        lassign [center $peer] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend left $name
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending] > 0} {
  utl::error FLW 958 "[llength $pending] new cells have no placed neighbour, such as [lindex $pending 0]"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# A new register takes the nearest leaf net of the tree below the clock
# source that the patched netlist gives it: the clock gate's output, or the
# clock port. A leaf takes new registers only while its slew stays within
# the largest of its tree's leaves in the start database, and its sink count
# within the largest of the tree's leaves with the same driver, so that no
# leaf is loaded beyond what the tree builder left; otherwise the next
# nearest leaf takes the register. Slews are placement estimates, for the
# start leaves and the loaded ones alike.
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst] || [regexp {^(CKINV|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0 && [driver_of $net] ne "NULL"} { lappend leaves $net }
  }
  return $leaves
}

proc sinks_of {leaf} {
  set count 0
  foreach iterm [$leaf getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { incr count }
  }
  return $count
}

proc driver_master {leaf} {
  [[[driver_of $leaf] getInst] getMaster] getName
}

proc leaf_slew {leaf} {
  set driver [driver_of $leaf]
  get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slew_max
}

# Nearest leaf of the register's tree that is open and has a sink to spare
proc nearest_leaf {inst} {
  set source [dict get $::source_of [$inst getName]]
  set leaves [lindex [dict get $::trees $source] 0]
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    if {[dict exists $::closed [$leaf getName]]} continue
    if {[sinks_of $leaf] >= [dict get $::most_sinks $source [driver_master $leaf]]} continue
    set gap [distance [center [[driver_of $leaf] getInst]] [center $inst]]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} { set best [least_slew_leaf $inst $leaves] }
  return $best
}

# Where every leaf of the tree is closed or full, the register lies far
# from all of them. It then takes the leaf that its load leaves with the
# least slew, whatever its sink count, and stays there.
proc least_slew_leaf {inst leaves} {
  set clock_pin [$inst findITerm CLK]
  set best NULL
  set best_slew 0.0
  foreach leaf $leaves {
    $clock_pin connect $leaf
    estimate_parasitics -placement
    set slew [leaf_slew $leaf]
    $clock_pin disconnect
    if {$best eq "NULL" || $slew < $best_slew} {
      set best $leaf
      set best_slew $slew
    }
  }
  dict set ::settled [$inst getName] 1
  return $best
}

read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Trees of the new registers, with their limits in the start database
set ::trees {}
set ::source_of {}
set ::most_sinks {}
set ::closed {}
set ::settled {}
set clock_count {}
foreach register [dict get $patch registers_added] {
  set inst  [find_inst [dict get $register name]]
  set clock [dict get $register clock]
  if {[dict get $clock kind] eq "port"} {
    set source [dict get $clock name]
    set root [[$block findBTerm $source] getNet]
  } else {
    set source [dict get $clock inst]
    set root [[[find_inst $source] findITerm [dict get $clock pin]] getNet]
  }
  dict set ::source_of [$inst getName] $source
  dict incr clock_count $source
  if {[dict exists $::trees $source]} continue
  set leaves [leaf_nets $root]
  if {[llength $leaves] == 0} { utl::error FLW 959 "no clock leaf below $source for [$inst getName]" }
  set most_slew 0.0
  foreach leaf $leaves {
    set most_slew [expr {max($most_slew, [leaf_slew $leaf])}]
    set master [driver_master $leaf]
    if {![dict exists $::most_sinks $source $master] || [sinks_of $leaf] > [dict get $::most_sinks $source $master]} {
      dict set ::most_sinks $source $master [sinks_of $leaf]
    }
  }
  dict set ::trees $source [list $leaves $most_slew]
}

set on_leaf {}
foreach register [dict get $patch registers_added] {
  set inst [find_inst [dict get $register name]]
  set leaf [nearest_leaf $inst]
  [$inst findITerm CLK] connect $leaf
  dict lappend on_leaf [$leaf getName] [$inst getName]
}

# A loaded leaf over its tree's slew is closed and hands the new register
# farthest from its driver to the next nearest leaf, until none is over
proc movable {registers} {
  lmap register $registers { if {[dict exists $::settled $register]} continue; set register }
}
for {set round 1} {1} {incr round} {
  estimate_parasitics -placement
  set over {}
  dict for {name registers} $on_leaf {
    if {[llength [movable $registers]] == 0} continue
    set limit [lindex [dict get $::trees [dict get $::source_of [lindex $registers 0]]] 1]
    if {[leaf_slew [$block findNet $name]] > $limit} { lappend over $name }
  }
  if {[llength $over] == 0} break
  if {$round > 200} { utl::error FLW 961 "[llength $over] clock leaves still over their tree's slew, such as [lindex $over 0]" }
  foreach name $over { dict set ::closed $name 1 }
  foreach name $over {
    set here [center [[driver_of [$block findNet $name]] getInst]]
    set farthest ""
    set far_gap -1
    foreach register [movable [dict get $on_leaf $name]] {
      set gap [distance [center [$block findInst $register]] $here]
      if {$gap > $far_gap} {
        set farthest $register
        set far_gap $gap
      }
    }
    set inst [$block findInst $farthest]
    [$inst findITerm CLK] disconnect
    dict set on_leaf $name [lsearch -all -inline -not -exact [dict get $on_leaf $name] $farthest]
    set leaf [nearest_leaf $inst]
    [$inst findITerm CLK] connect $leaf
    dict lappend on_leaf [$leaf getName] $farthest
  }
}

dict for {name registers} $on_leaf {
  if {[llength $registers] == 0} continue
  set leaf [$block findNet $name]
  touch $leaf
  set source [dict get $::source_of [lindex $registers 0]]
  set master [driver_master $leaf]
  puts [format "ECO clock: %s (%s) takes %d new registers, %d sinks and %.1f ps (tree at most %d and %.1f ps)" \
    $name $master [llength $registers] [sinks_of $leaf] [leaf_slew $leaf] \
    [dict get $::most_sinks $source $master] [lindex [dict get $::trees $source] 1]]
}
puts "ECO clock: leaf slews settled in $round rounds"
dict for {source count} $clock_count {
  puts "ECO clock: $count new registers on the tree of $source"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each new register is stitched in after the nearest flip-flop of its unit
# that has a successor in its chain, so that no new register ends a chain.
# The successor's scan input then reads the new register.
proc unit_of {name} {
  regexp {^([^.]+\.[^.]+)} $name -> unit
  return $unit
}

proc successor {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return NULL
}

set candidates {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_cells [$inst getName]]} {
    dict lappend candidates [unit_of [$inst getName]] $inst
  }
}
set used {}
foreach register [dict get $patch registers_added] {
  set inst [find_inst [dict get $register name]]
  set here [center $inst]
  set unit [unit_of [$inst getName]]
  set pool [expr {[dict exists $candidates $unit] ? [dict get $candidates $unit] : {}}]
  set best NULL
  foreach flop [lsort -command [list apply {{here a b} {
      expr {[distance [center $a] $here] - [distance [center $b] $here]}}} $here] $pool] {
    if {[dict exists $used [$flop getName]]} continue
    set next [successor $flop]
    if {$next ne "NULL"} {
      set best $flop
      break
    }
  }
  if {$best eq "NULL"} { utl::error FLW 960 "no chain of unit $unit to take [$inst getName]" }
  dict set used [$best getName] 1
  set scan_net [$next getNet]
  set enable [[$best findITerm SE] getNet]
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect $enable
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  foreach net [list $scan_net $enable [[$inst findITerm QN] getNet]] { touch $net }
  puts "ECO scan: [$inst getName] after [$best getName]"
}

# ----------------------------------------------------------------------------
# Legalization with the start cells locked
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
dict for {name kind} $new_cells {
  foreach iterm [[$block findInst $name] getITerms] { touch [$iterm getNet] }
}
puts "ECO place: [dict size $new_cells] new cells legalized, [llength $locked] start cells locked"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
foreach name [dict keys $::dirty] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO route: [dict size $::dirty] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_rank_patch_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_verilog $::env(CBS_ECO_NETLIST)
set new_file [open $::env(CBS_ECO_NEW) w]
foreach name [dict keys $new_cells] { puts $new_file $name }
close $new_file
set nets_file [open $::env(CBS_ECO_NETS) w]
foreach name [dict keys $::dirty] { puts $nets_file $name }
close $nets_file
orfs_write_db $::env(RESULTS_DIR)/$::env(CBS_ECO_OUTPUT)
