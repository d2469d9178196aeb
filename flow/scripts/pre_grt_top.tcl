# HOLD MARGIN
set ::env(HOLD_SLACK_MARGIN) $::env(BACK_HOLD_SLACK_MARGIN)

# CELL PADDING
set ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) $::env(BACK_CELL_PAD_IN_SITES)

# LAYER ADJUSTMENT
# The platform keeps a quarter of every layer's tracks from the global router. At that, the top's
# overflow sat at the corridor's edges and the channels' mouths and fell only slowly, detours costing
# 250 ps of setup (624 left after 12 iterations); at 0.15, 159 were left after six, at 29% usage
# overall, and none after 30. The buffers of the repair after routing then overflowed again, so 0.10
# leaves the incremental route room as well.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# CLOCK NON-DEFAULT RULES
# With overflow left, the router takes one clock net's double-spacing rule off at a time and starts its
# iterations again (GRT-0273). After the repair that follows global routing, the incremental route
# went round that loop for over 20 minutes on one thread. The clock nets are routed at the default
# rule from the start.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 990 "pre_grt_top: non-default rule taken off $ndr_nets clock nets"
