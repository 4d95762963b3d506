# ============================================================================
# fastroute.tcl : routing layers and placement-time adjustment
# ============================================================================

# Signals and clocks stay on Metal2 to Metal5; TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# A flat 0.3 is what placement sees; global routing tightens the lower
# layers in pre_global_route.tcl.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
