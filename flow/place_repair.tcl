# ============================================================================
# place_repair.tcl : setup repair with SLVT after detailed placement
# ============================================================================
# Run where the level sets CBS_PLACE_REPAIR = 1. The paths that the period
# leaves short are repaired on placement parasitics, so that the clock tree
# starts from a placement that closes. Hold waits for the tree.

source [file join [file dirname [info script]] level.tcl]
source [file join [file dirname [info script]] path_dump.tcl]

# SLVT cells become available here, and the clock tree step finds them
# already read
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $::env(CBS_SLVT_LEF)
}
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

estimate_parasitics -placement
dump_paths $::env(LOG_DIR)/3_5_paths_before.txt 0
puts "Placement repair before:"
report_worst_slack -max -digits 1
report_tns -digits 1
slvt_share "Placement repair before"

repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

dump_paths $::env(LOG_DIR)/3_5_paths_after.txt 0
puts "Placement repair after:"
report_worst_slack -max -digits 1
report_tns -digits 1
slvt_share "Placement repair after"
