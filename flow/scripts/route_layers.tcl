# Routing layers and global-route capacity
# Clock nets that reach no register are the trunks, which stay on Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Detailed routing slows down where Metal2 is crowded, so Metal2 and Metal3,
# which carry the pin access, keep spare tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
