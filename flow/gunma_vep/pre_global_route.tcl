# =============================================================================
# pre_global_route.tcl
# Global route capacity of the top
# =============================================================================

# The top uses under a tenth of its tracks, but the platform's derating of
# 25% on every layer left five gcells one track over capacity, below the
# south pins of the first tile row and over the tiles on M6 and M7. A
# derating of 10% keeps room for pin access and clears them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

