# HOLD MARGIN
set ::env(HOLD_SLACK_MARGIN) $::env(BACK_HOLD_SLACK_MARGIN)

# LAYER ADJUSTMENT
# The platform keeps a quarter of every layer's tracks from the global router. At that, the top's
# overflow sat at the corridor's edges and the channels' mouths and fell only slowly, detours costing
# 250 ps of setup (624 left after 12 iterations); at 0.15, 159 were left after six, at 29% usage overall.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
