# ============================================================================
# rank_eco_procs.tcl : object queries shared by the ECO steps
# ============================================================================

proc is_fill {inst} {
  regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]
}

proc is_storage {inst} {
  set master [$inst getMaster]
  expr {[regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]] || [$master getType] eq "BLOCK"}
}

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 955 "no cell $name in the libraries" }
  return $master
}

# Nets whose pins change are routed again
set ::dirty {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::dirty [$net getName] 1 }
}

