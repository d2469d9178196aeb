# ROWS AND TAPS
# Rows shorter than the plan's shortest channel beside a macro are cut, because they would hold no taps.
source $::env(TOP_FLOORPLAN_TCL)
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $floorplan_halo \
  -halo_width_y $floorplan_halo \
  -row_min_width $floorplan_row_min
