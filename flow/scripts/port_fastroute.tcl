# Global routing capacity of the partition by layer
# Every wire between the bands crosses the SRAM strips in the two side channels, on Metal2 and
# Metal4 alone, so those layers keep nearly all their tracks. Metal3 and Metal5 keep most of
# theirs, since crowding them slows detailed routing.
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
