# Routing layers, and the capacity that global routing keeps back on each
#
# M2 to M5 hold the pins of cells and macros and the vias down to them, so they
# keep room for the detailed router. M6 and M7 carry no pins, and over the bank
# field M6 is the only layer that runs east to west: they keep none. The placer
# reads the same capacities when it makes room for routes.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
