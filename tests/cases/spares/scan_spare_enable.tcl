# ============================================================================
# scan_spare_enable.tcl : a spare flip-flop's SE moved onto scan_en
# ============================================================================
set block [ord::get_db_block]
set flop  [$block findInst spare_000_sdf_0]
if {$flop eq "NULL"} { error "no spare_000_sdf_0" }
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
