# ============================================================================
# write_place_def.tcl : DEF of the placed design for the floorplan check
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def
