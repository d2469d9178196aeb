# GDS
# The lanes are streamed from their own GDS. The kit's fakeram macros have no layout, so their cells
# stay empty in the merged GDS and sign-off treats them as black boxes.
export ADDITIONAL_GDS = $(LANE_VIEWS)/trc_mac_lane.gds
export GDS_ALLOW_EMPTY = fakeram.*
