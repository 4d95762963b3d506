# ============================================================================
# pre_global_route.tcl : global routing adjustments and repair
# ============================================================================

# Keep Metal2 clear for pin access: a crowded Metal2 is what slows detailed
# routing most on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Repair at global routing leaves room for the antenna diodes that routing
# adds later: in trial-5 they pushed 39 long nets up to 7% over the slew
# limit and three over the capacitance limit. Set here only, because the
# margins also reach the repair inside timing-driven global placement, where
# they strung buf_1 chains on the ACS restart net.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN)  20

# The ECO stage reads only the settings above
if {[info exists ::bbrx_eco]} {
  return
}

# ----------------------------------------------------------------------------
# Repair on a first global route
# ----------------------------------------------------------------------------

# Most of the repair runs here, on the parasitics of a first global route.
# The stage's own global route then routes the repaired block from the
# start, and its stock repair, now small, follows with incremental routes.
# With the stock sequence alone the incremental routes carried the whole
# repair around the other nets: on 677adf4 (trial-11) that left
# decision-bus nets between the two survivor bands with no way round the
# west end of the SRAM stack (GRT-0116), where a full route found one.
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
