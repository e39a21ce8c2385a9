# ------------------------------------------------------------------
# fastroute.tcl  Routing layers and capacity for global routing
# ------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The grid has no straps on M6 or M7; only the M6 and M7 pads of its stacks from M5 to
# M8 block them, about 1.6 % of the M6 and 1.7 % of the M7 tracks (the block's global
# route derates M6 by 11.56 % and M7 by 11.72 % with the reserve below). The stock
# quarter is kept on M2 to M5 and a tenth on M6 and M7; with these, that global route
# ends with M6 14.2 % and M7 10.9 % in use and 2 gcell edges of M6 over the adjusted
# capacity, with free tracks. Every released layout was routed with these reserves.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
