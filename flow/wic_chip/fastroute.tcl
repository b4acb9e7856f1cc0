# Global routing layers and capacities
#
# Three tenths of every layer is kept back for the detailed router. Beside
# lane 2's east ports, where the packer's wires from all four lanes run north
# and south between the first two TopMetal1 straps, that spreads them over
# more columns of the channel.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
