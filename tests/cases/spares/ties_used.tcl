# ============================================================================
# ties_used.tcl : a spare inverter driving a spare buffer
# ============================================================================
set block  [ord::get_db_block]
set driver [$block findInst spare_020_inv_0]
set load   [$block findInst spare_020_buf_0]
if {$driver eq "NULL" || $load eq "NULL"} { error "no spare_020_inv_0 or spare_020_buf_0" }
set net [odb::dbNet_create $block spare_020_taken]
[$driver findITerm Y] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net
