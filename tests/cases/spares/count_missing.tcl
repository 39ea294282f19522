# ============================================================================
# count_missing.tcl : one spare NAND3 removed from its cluster
# ============================================================================
set block [ord::get_db_block]
set inst [$block findInst spare_010_nand3_0]
if {$inst eq "NULL"} { error "no spare_010_nand3_0 to remove" }
odb::dbInst_destroy $inst
