# ============================================================================
# fastroute.tcl                   Bank routing layers
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Every third M6 track over the bank belongs to the top. Those tracks carry
# blockages from the floorplan on, so M6 takes the stock adjustment too.
