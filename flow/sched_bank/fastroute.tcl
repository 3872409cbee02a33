# ============================================================================
# fastroute.tcl                   Bank routing layers
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Every third M6 track over the bank belongs to the top, which runs the
# provide links across the bank there. Until the top's wires are in the
# bank's abstract, that third is taken off M6 as a capacity adjustment:
# 0.25 + 0.75 / 3 = 0.50.
set_global_routing_layer_adjustment M6 0.50
