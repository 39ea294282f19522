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
