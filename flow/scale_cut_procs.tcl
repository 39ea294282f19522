# ============================================================================
# scale_cut_procs.tcl : net queries and random-state signatures
# ============================================================================

namespace eval cut {
  variable width     256
  variable mask      [expr {(1 << 256) - 1}]
  variable memo      {}
  variable words     {}
  variable functions {}
  variable registers {}
}

# ----------------------------------------------------------------------------
# Names and objects
# ----------------------------------------------------------------------------
# Instance names keep the netlist's escapes in the database
proc cut::clean {name} {
  string map {\\ ""} $name
}

proc cut::is_storage {inst} {
  set master [$inst getMaster]
  expr {[regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]] || [$master getType] eq "BLOCK"}
}

proc cut::index_registers {block} {
  variable registers
  set registers {}
  foreach inst [$block getInsts] {
    if {[is_storage $inst]} { dict set registers [clean [$inst getName]] $inst }
  }
  return [dict size $registers]
}

# The one register whose name matches a pattern
proc cut::register {pattern} {
  variable registers
  set found [dict keys $registers]
  set found [lsearch -all -inline -regexp $found $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 981 "[llength $found] registers match $pattern, one expected"
  }
  return [dict get $registers [lindex $found 0]]
}

proc cut::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 982 "[clean [$inst getName]]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc cut::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc cut::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc cut::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc cut::input_nets {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found [$iterm getNet] }
  }
  return $found
}

proc cut::term_name {iterm} {
  return "[clean [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc cut::driver_name {net} {
  set iterm [driver $net]
  if {$iterm eq "NULL"} { return "port or none" }
  return "[term_name $iterm] ([[[$iterm getInst] getMaster] getName])"
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# Nets of the fan-in up to a depth, without the register outputs
proc cut::fanin {net depth} {
  set found {}
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $front {
      set iterm [driver $current]
      if {$iterm eq "NULL" || [is_storage [$iterm getInst]]} continue
      foreach input [input_nets [$iterm getInst]] {
        if {[dict exists $found [$input getName]]} continue
        set source [driver $input]
        if {$source eq "NULL" || [is_storage [$source getInst]]} continue
        dict set found [$input getName] [list $input [expr {$level + 1}]]
        lappend next $input
      }
    }
    set front $next
  }
  return [dict values $found]
}

# Nets of the fan-out up to a depth
proc cut::fanout {net depth} {
  set found {}
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $front {
      foreach iterm [loads $current] {
        set inst [$iterm getInst]
        if {[is_storage $inst]} continue
        set output [output_net $inst]
        if {$output eq "NULL" || [dict exists $found [$output getName]]} continue
        dict set found [$output getName] $output
        lappend next $output
      }
    }
    set front $next
  }
  return [dict values $found]
}

# Registers and macros that a net reaches through logic
proc cut::endpoints {net} {
  set reached {}
  set seen [dict create [$net getName] 1]
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if {[is_storage $inst]} {
        dict set reached [clean [$inst getName]] 1
        continue
      }
      set output [output_net $inst]
      if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
      dict set seen [$output getName] 1
      lappend stack $output
    }
  }
  return [dict keys $reached]
}

# ----------------------------------------------------------------------------
# Random-state signatures
# ----------------------------------------------------------------------------
# Every register state, port and macro output is a random word of 256
# states, the same in every run for the same name. scan_en is held low.
proc cut::word {key} {
  variable words
  variable width
  if {[dict exists $words $key]} { return [dict get $words $key] }
  set seed 1469598103934665603
  foreach char [split $key ""] {
    set seed [expr {(($seed ^ [scan $char %c]) * 1099511628211) & 0xffffffffffffffff}]
  }
  set value 0
  for {set part 0} {$part < $width / 64} {incr part} {
    set seed [expr {($seed ^ ($seed << 13)) & 0xffffffffffffffff}]
    set seed [expr {$seed ^ ($seed >> 7)}]
    set seed [expr {($seed ^ ($seed << 17)) & 0xffffffffffffffff}]
    set value [expr {($value << 64) | $seed}]
  }
  dict set words $key $value
  return $value
}

# State of a register as a word (its Q)
proc cut::state {inst} {
  word "state:[clean [$inst getName]]"
}

proc cut::function {master pin} {
  variable functions
  set key "$master/$pin"
  if {![dict exists $functions $key]} {
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    if {[llength $lib_pins] == 0} { utl::error FLW 983 "no Liberty view of $master" }
    set text [get_property [lindex $lib_pins 0] function]
    if {$text eq ""} { utl::error FLW 984 "$master/$pin has no Liberty function" }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)} body
    dict set functions $key [string map {! ~ * & + |} $body]
  }
  return [dict get $functions $key]
}

proc cut::forget {} {
  variable memo
  set memo {}
}

# A net holds a given word until the next forget
proc cut::force {net value} {
  variable memo
  dict set memo [$net getName] $value
}

proc cut::leaf_value {net iterm} {
  variable mask
  if {$iterm eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      if {[$bterm getName] eq "scan_en"} { return 0 }
      return [word "port:[$bterm getName]"]
    }
    return 0
  }
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  switch $pin {
    Q       { return [state $inst] }
    QN      { return [expr {~[state $inst] & $mask}] }
    default { return [word "pin:[clean [$inst getName]]/$pin"] }
  }
}

proc cut::value {net} {
  variable memo
  variable mask
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set name [$current getName]
    if {[dict exists $memo $name]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set iterm [driver $current]
    if {$iterm eq "NULL" || [is_storage [$iterm getInst]]} {
      dict set memo $name [leaf_value $current $iterm]
      continue
    }
    set inst [$iterm getInst]
    set pending {}
    array unset in
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set pin [[$input getMTerm] getName]
      set source [$input getNet]
      if {$source eq "NULL"} {
        set in($pin) 0
      } elseif {[dict exists $memo [$source getName]]} {
        set in($pin) [dict get $memo [$source getName]]
      } else {
        lappend pending $source
      }
    }
    if {[llength $pending]} {
      lappend stack {*}$pending
      continue
    }
    set body [function [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    switch -- $body {
      0       { set result 0 }
      1       { set result $mask }
      default { set result [expr "($body) & $mask"] }
    }
    dict set memo $name $result
  }
  return [dict get $memo [$net getName]]
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set cut::touched {}
proc cut::touch {net} {
  variable touched
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
}

proc cut::driver_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 995 "[clean [$inst getName]] has no output"
}
