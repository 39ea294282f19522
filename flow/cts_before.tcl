# ============================================================================
# cts_before.tcl : fake RAM clock pins off the clock net
# ============================================================================
# The tree builder puts macros on a tree of their own, which clocks them far
# from their registers. The RAM clock pins leave the clock net here, so the
# tree serves the registers alone; cts_after.tcl joins them to it again.

set block [ord::get_db_block]
set ::sram_clocks {}
set ::sram_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [$inst getName]

  # A macro behind its own clock gate keeps the gate, and the gate's clock
  # pin leaves the clock net instead
  set gate NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne "NULL"} {
    dict set ::sram_gates [$inst getName] [$gate getName]
    [$gate findITerm CLK] disconnect
  } else {
    $pin disconnect
  }
}
puts "Clock tree: [llength $::sram_clocks] RAM clock pins held back, [dict size $::sram_gates] of them behind a clock gate"

# ----------------------------------------------------------------------------
# Libraries and wires of the tree
# ----------------------------------------------------------------------------
# SLVT cells become available to the repairs from here on, unless the
# placement repair has read them already. Their Liberty cells were barred
# while they had no layout, which the read lifts.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $::env(CBS_SLVT_LEF)
}
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# The tree is routed on M4 and above. The platform's clock wire value
# (51 ohm/um) overstates it nearly threefold, so clock wires are estimated
# on M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Placement's port buffering gave every port a buffer, but timing-driven
# placement took the one at rpt_ready away again in one run. Any signal port
# that meets logic directly gets a buffer of its own here, at the pin.
set port_buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
set clock_ports [lmap source [get_property [all_clocks] sources] { get_full_name $source }]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in $clock_ports} continue
  set others {}
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { lappend others $iterm }
  }
  if {[llength $others] == 0} continue

  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
  set inner  [odb::dbNet_create $block port_buffer_${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $inner }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $inner }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr added
}
puts "Clock tree: $added ports buffered again"

