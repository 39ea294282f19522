# ============================================================================
# cts_before.tcl : fake RAM clock pins off the clock net
# ============================================================================
# The tree builder puts macros on a tree of their own, which clocks them far
# from their registers. The RAM clock pins leave the clock net here, so the
# tree serves the registers alone; cts_after.tcl joins them to it again.

set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [$inst getName]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clocks] RAM clock pins held back"

# ----------------------------------------------------------------------------
# Libraries and wires of the tree
# ----------------------------------------------------------------------------
# SLVT cells become available to the repairs from here on. Their Liberty
# cells were barred while they had no layout, which the read lifts.
read_lef $::env(CBS_SLVT_LEF)
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# The tree is routed on M4 and above. The platform's clock wire value
# (51 ohm/um) overstates it nearly threefold, so clock wires are estimated
# on M5.
set_wire_rc -clock -layer M5
