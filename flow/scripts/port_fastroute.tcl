# Global routing capacity of the partition by layer
# Wires between the bands run north and south through the channels between SRAM columns on
# Metal2 and Metal4, so those keep most of their tracks, and wires between the channels cross
# the columns on Metal5 alone, which keeps all of its tracks. Metal2 and Metal3 keep a third spare
# for the cells' pins, since crowding them slows detailed routing.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
