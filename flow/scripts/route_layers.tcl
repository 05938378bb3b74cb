# Detailed routing from MIN_ROUTING_LAYER to MAX_ROUTING_LAYER
# A partition's global routing runs up to TopMetal1 (port_fastroute.tcl), and the detailed router
# takes its layers from the database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
