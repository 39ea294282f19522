# ============================================================================
# spares_cts.tcl : clock tree hook of a level with spare cells
# ============================================================================
# Runs flow/cts_after.tcl once the tree is built, with the spare flip-flops
# among its sinks. The chain restitch in it takes every SDFH cell for a
# chain member and stops (FLW-935) on one that no chain holds. The spare
# flip-flops stand outside the chains, so they are held as SDFL, of SDFH's
# size, while the hook runs, and return to SDFH after it. Their inputs are
# tied, so no timing path starts or ends at them in either form.
# SDFL differs from SDFH in its pin shapes, its clock pin load and its clock
# edge, so the tree, the repair and the final DEF of the released spare base
# depend on this swap. A restitch that skips spares by name, with the swap
# removed, gave another final DEF, so the swap stays until that base is
# built again.

set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_\d+_sdf_\d+$} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFH(x\d+_ASAP7_75t_\w+)$} $master -> suffix]} {
    utl::error FLW 961 "spare flip-flop [$inst getName] is a $master"
  }
  set held [[ord::get_db] findMaster SDFL$suffix]
  if {$held eq "NULL" || [$held getWidth] != [[$inst getMaster] getWidth]} {
    utl::error FLW 962 "no SDFL$suffix of the footprint of $master"
  }
  lappend spare_flops [list $inst $master]
  $inst swapMaster $held
}
puts "Clock tree: [llength $spare_flops] spare flip-flops held out of the chain restitch"

source [file join [file dirname [info script]] cts_after.tcl]

foreach entry $spare_flops {
  lassign $entry inst master
  [lindex $entry 0] swapMaster [[ord::get_db] findMaster $master]
}
puts "Clock tree: [llength $spare_flops] spare flip-flops back to SDFH"
