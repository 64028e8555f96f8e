# Global routing layers of the top and the share of each layer's tracks that global routing leaves
# to detailed routing
#
# The lanes cover M1 to M6 over most of the die, so every horizontal wire between the west region and
# the east strip runs in the 11.9 um bus channel, as a long straight run with few vias. The channel
# holds about 540 tracks across with the platform's quarter held back, against 450 to 600 nets that
# cross it, so global routing holds back a tenth of M2 and M3 and a twentieth of M4 to M7.
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
