# ============================================================================
# pre_global_route.tcl : global routing adjustments
# ============================================================================

# Keep Metal2 clear for pin access: a crowded Metal2 is what slows detailed
# routing most on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
