# ============================================================================
# hold_classes.tcl : hold buffers counted by what they feed
# ============================================================================
# CBS_HOLD_DB names the database and its constraints, without suffix. A hold buffer belongs to the class of the
# endpoints that its output reaches through buffers and gates: scan shift
# (a scan flop's SI), RAM input, port, functional data (any other register
# pin). A buffer whose endpoints fall in several classes counts once, in the
# first class of that order that it reaches.

source [file join [file dirname [info script]] level.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CBS_HOLD_DB).odb $::env(CBS_HOLD_DB).sdc

set block [ord::get_db_block]
if {[$block getName] ne [level top]} {
  utl::error FLW 912 "hold classes: the database holds [$block getName], the level's top is [level top]"
}
set classes {scan_shift ram_input port functional}

# RAMs by instance name: eight Gram banks, and a table and a list in each lane
set ram_name "^[level_prefix_re]"
append ram_name {(u_gram_store\.gen_bank\[\d+\]\.u_bank|gen_lane\[\d+\]\.u_lane\.u_(table|list))\.u_ram$}
set rams {}
set fake_rams 0
foreach inst [$block getInsts] {
  if {[regexp $ram_name [string map {\\ {}} [$inst getName]]]} {
    dict set rams $inst 1
  }
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    incr fake_rams
  }
}
set expected [expr {8 + 2 * [level lanes]}]
if {[dict size $rams] != $expected || $fake_rams != $expected} {
  utl::error FLW 913 "hold classes: [dict size $rams] RAMs by name and $fake_rams by cell, $expected at [level lanes] lanes"
}

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} { return 1 }
  return [$master isSequential]
}

# Endpoint classes reached from a net, up to a depth of logic
proc reached {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { dict set found port 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[dict exists $::rams $inst]} {
      dict set found ram_input 1
    } elseif {[is_register $inst]} {
      dict set found [expr {$pin eq "SI" ? "scan_shift" : "functional"}] 1
    } elseif {$depth > 0} {
      set next [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? $depth : $depth - 1}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach class [dict keys [reached [$output getNet] $next]] { dict set found $class 1 }
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set count [dict create]
foreach class [concat $classes unknown] { dict set count $class 0 }
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  set class unknown
  if {$output ne "NULL"} {
    set found [reached $output 8]
    foreach candidate $classes {
      if {[dict exists $found $candidate]} { set class $candidate; break }
    }
  }
  dict incr count $class
}

puts [format "Hold buffers: %d in all" $total]
foreach class [concat $classes unknown] {
  puts [format "Hold buffers: %-12s %6d" $class [dict get $count $class]]
}
if {[dict get $count unknown] > 0} {
  utl::error FLW 911 "[dict get $count unknown] hold buffers reach no endpoint"
}
