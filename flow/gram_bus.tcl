# ============================================================================
# gram_bus.tcl : Gram read bus from the read register, at placement
# ============================================================================
# For each load group of the read register's 256-bit bus (each lane's two
# matrix slots, the scorer's form register), reports the distance from the
# register to the loads, the repeaters between them and the worst setup
# slack at SS in mode func, with placement's wire estimates.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CBS_ROOT)/flow/level.tcl

read_sdc $::env(CBS_ROOT)/constraints/cbs_func.sdc
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDefUnits])}]
set prefix [level prefix]
set lanes  [level lanes]

proc plain {name} { string map {\\ {}} $name }

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Read register bits, by index
set sources {}
foreach inst [$block getInsts] {
  if {[regexp "^[string map {. {\.}} $prefix]u_gram_store\\.read_data_q\\\[(\\d+)\\\]" [plain [$inst getName]] -> bit]} {
    dict set sources $bit $inst
  }
}
if {[dict size $sources] != 256} {
  utl::error FLW 941 "found [dict size $sources] read register bits, not 256"
}

# Load groups
set groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach slot {0 1} {
    lappend groups "lane $lane slot $slot" "${prefix}gen_lane\\\[$lane\\\]\\.u_lane\\.u_matrix\\.gen_slot\\\[$slot\\\]\\.gram_q\\\[(\\d+)\\\]"
  }
}
lappend groups "scorer" "${prefix}u_scorer\\.u_core\\.u_form\\.gram\\\[(\\d+)\\\]"

# Walk from each bit's Q through repeaters to the flip-flops it reaches, and
# record each load's distance and repeater count
set loads {}
dict for {bit source} $sources {
  set q [$source findITerm QN]
  if {$q eq "NULL"} { set q [$source findITerm Q] }
  lassign [centre $q] source_x source_y
  set queue [list [list [$q getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] [expr {$depth + 1}]] }
        }
        continue
      }
      set name [plain [$inst getName]]
      foreach {group pattern} $groups {
        if {[regexp "^$pattern" $name -> load_bit]} {
          lassign [centre $iterm] x y
          set distance [expr {(abs($x - $source_x) + abs($y - $source_y)) / $dbu}]
          dict lappend loads $group [list $bit $load_bit $distance $depth $name]
        }
      }
    }
  }
}

# Report by group
puts [format "Gram bus %-14s %5s %7s %9s %9s %9s %10s %s" group loads "offbit" "mean um" "max um" repeaters "slack ps" "endpoint"]
foreach {group pattern} $groups {
  if {![dict exists $loads $group]} {
    utl::error FLW 942 "no read register bit reaches $group"
  }
  set entries [dict get $loads $group]
  set total 0.0
  set longest 0.0
  set deepest 0
  set crossed 0
  foreach entry $entries {
    lassign $entry bit load_bit distance depth
    if {$bit != $load_bit} { incr crossed }
    set total [expr {$total + $distance}]
    if {$distance > $longest} { set longest $distance }
    if {$depth > $deepest} { set deepest $depth }
  }
  if {[llength $entries] < 256} {
    utl::error FLW 943 "$group: [llength $entries] loads, fewer than the bus's 256 bits"
  }
  set endpoints {}
  foreach entry $entries { lappend endpoints [lindex $entry 4]/D }
  set path [lindex [find_timing_paths -path_delay max -from [get_cells -quiet [lmap s [dict values $sources] {$s getName}]] \
                      -to [get_pins $endpoints] -group_path_count 1] 0]
  if {$path eq ""} {
    utl::error FLW 944 "$group: no timed path from the read register"
  }
  puts [format "Gram bus %-14s %5d %7d %9.1f %9.1f %9d %10.1f %s" $group [llength $entries] $crossed \
    [expr {$total / [llength $entries]}] $longest $deepest [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Read register placement
set xs {}
set ys {}
dict for {bit source} $sources {
  lassign [$source getLocation] x y
  lappend xs [expr {$x / $dbu}]
  lappend ys [expr {$y / $dbu}]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
puts [format "Gram bus read register: x %.1f to %.1f um (median %.1f), y %.1f to %.1f um (median %.1f), die centre x %.1f um" \
  [lindex $xs 0] [lindex $xs end] [lindex $xs 128] [lindex $ys 0] [lindex $ys end] [lindex $ys 128] \
  [expr {[[$block getDieArea] dx] / $dbu / 2}]]
