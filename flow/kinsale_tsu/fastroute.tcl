# ============================================================================
# fastroute.tcl                   Top routing layers
# ============================================================================

# Signals up to M7; M8 and M9 are the power mesh. Over the banks M7 and the
# third of the M6 tracks that each bank keeps for the top are free, since
# the bank abstracts block the rest of M1 to M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
