# ============================================================================
# write_floorplan_def.tcl : DEF of the floorplan for the floorplan check
# ============================================================================

write_def $::env(RESULTS_DIR)/2_floorplan.def
