# DETAILED ROUTING
# Runs top-012 and top-014 kept two markers at the first pass-through station's west edge from about
# the 22nd iteration on, and were stopped after 186 minutes. The router stops after 30 iterations, and
# the ECO routes the nets named in its last report again.
export DETAILED_ROUTE_END_ITERATION = 30

# GDS
# The lanes are streamed from their own GDS. The kit's fakeram macros have no layout, so their cells
# stay empty in the merged GDS and sign-off treats them as black boxes.
export ADDITIONAL_GDS = $(LANE_VIEWS)/trc_mac_lane.gds
export GDS_ALLOW_EMPTY = fakeram.*
