# Routing layers

# Give the placer the full track capacity
# The routing layer adjustments wait for global routing (global_route_layers.tcl). Read here, they would thin
# Metal2 to a third and make the placer's congestion estimate chase overflow that detailed routing never sees.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
