# ============================================================================
# pre_global_route.tcl : global routing adjustments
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
