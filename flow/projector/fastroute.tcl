# Global routing layers of the top and the share of each layer's tracks that global routing leaves
# to detailed routing
#
# The lanes cover M1 to M6 over most of the die, so every horizontal wire between the west region and
# the east strip runs in the 11.9 um bus channel, as a long straight run on M4 or M6 with few vias. The
# platform holds back a quarter of every layer; here M2 and M3, where the cells' pins and the local
# wiring are, keep that margin, and M4 to M7 keep a tenth.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
