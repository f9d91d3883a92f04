# ============================================================================
# fastroute.tcl
# Global routing layers and capacity
# ============================================================================

# Signals use M2 to M7, and M1 only for pin access. The router gives the
# clock range to nets that drive no register, so the tree above its leaves
# routes on M6 and M7, and the leaves route with the signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
