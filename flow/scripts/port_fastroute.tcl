# Global routing capacity of the partition by layer
# Wires between the bands run north and south through the channels between SRAM columns on
# Metal2 and Metal4, so those keep most of their tracks, and wires between the channels cross
# the columns on Metal5 alone, which keeps all of its tracks. Metal2 and Metal3 keep a third spare
# for the cells' pins, since crowding them slows detailed routing.
#
# With Metal5 as its top layer, the global router carries the SRAMs' Metal4 obstructions up onto
# Metal5. That left Metal5 over the columns with no track in about half of its gcells, and none
# at all over the Metal4 strip between each SRAM's periphery and array supply pins, so the nets
# between the channels went round the columns. The global route (::global_route_top) therefore
# runs up to TopMetal1 with no capacity there, and detailed routing stays on Metal2 to Metal5 (route_layers.tcl).
set top_layer $::env(MAX_ROUTING_LAYER)
if {[info exists ::global_route_top]} { set top_layer $::global_route_top }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00
if {$top_layer ne $::env(MAX_ROUTING_LAYER)} {
  set_global_routing_layer_adjustment $top_layer 1.00
}
