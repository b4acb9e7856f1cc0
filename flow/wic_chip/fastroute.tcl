# Global routing layers and capacities
#
# Three tenths of Metal2 and Metal3, which carry the cells' and the SRAMs'
# pins, are kept back for the detailed router, and 0.15 of Metal4 and
# Metal5, which carry few pins. With the top's clock gates the grant fields
# from read select to the packer east of the lanes cross between lanes 1 and
# 2, and at 0.3 on every layer global routing ended one or two tracks over
# in that 40 um gap, at its east or its west end by the placement.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
