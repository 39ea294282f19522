# ============================================================================
# floorplan_def.tcl : DEF of a floorplan database for the layout check
# ============================================================================
# Run in the layout tool with CBS_FLOORPLAN_DB naming the database and
# CBS_FLOORPLAN_DEF the DEF to write.

read_db $::env(CBS_FLOORPLAN_DB)
write_def $::env(CBS_FLOORPLAN_DEF)
