# Horizontal edges at the SRAMs' pin faces and in the dense middle of the
# slice overflowed by a track or two at the stock 25% on every layer. The
# upper layers keep 15%, which the detailed router needs for little there
# but vias, and M2 and M3 keep 25% for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
