# ============================================================================
# scan_procs.tcl : netlist tracing shared by the scan stitch steps
# ============================================================================

source [file join [file dirname [info script]] level.tcl]

# ----------------------------------------------------------------------------
# Net tracing through buffers and inverters
# ----------------------------------------------------------------------------
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc one_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc one_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The driver behind a net: a block port, or the output pin of a cell
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      set bterm [lindex [$net getBTerms] 0]
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return $driver }
    set net [[one_input $inst] getNet]
  }
  return NULL
}

# Flip-flops whose pin is fed by a net through logic gates. A first stage may
# have a gate in front of it (a reset), so the search passes any cell that
# stores nothing.
proc flops_behind {net pin} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq $pin} { lappend found $inst }
      } elseif {![regexp {^(ICG|DFF|DHL|DLL)} $master] && [[$inst getMaster] getType] ne "BLOCK"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------
# A first stage takes the asynchronous reset port or a monitor output. The
# result maps each first stage's name to its second stage.
proc synchronizer_stages {} {
  set block   [ord::get_db_block]
  set monitor [$block findInst [level prefix]u_margin_monitor]
  if {$monitor eq "NULL"} {
    utl::error FLW 922 "no monitor instance [level prefix]u_margin_monitor"
  }
  set async_nets [list [[$block findBTerm rst_n] getNet]]
  foreach iterm [$monitor getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend async_nets [$iterm getNet] }
  }

  set second_of {}
  foreach net $async_nets {
    foreach first [flops_behind $net D] {
      set seconds [flops_behind [[$first findITerm QN] getNet] D]
      if {[llength $seconds] != 1} {
        utl::error FLW 921 "synchronizer stage [$first getName] feeds [llength $seconds] flip-flops"
      }
      dict set second_of [$first getName] [lindex $seconds 0]
    }
  }
  return $second_of
}
