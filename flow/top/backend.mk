# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, and the tree runs on M4 and M5.
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/rc_top.tcl
export PRE_CTS_TCL = $(TOP_SCRIPTS)/pre_cts_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts_top.tcl

# CELL PADDING
# In run top-016, 1,651 of the 2,385 markers left after five detailed-routing iterations, and all four
# left at the end, lay in the densest tenth of 3 um bins (over 77% cell area), beside the supply stacks
# under the M5 straps. Hold buffers of the tree filled the densest of the four spots to 70%. From the
# tree on, every legalization keeps a site free on either side of each cell, so that pin access stays
# open there. Placement keeps no padding, because its wirelength improvement left padding faults at
# the pass-through's first station (DPL-0011 on three cells in a trial).
export BACK_CELL_PAD_IN_SITES = 1

# HOLD MARGIN
# Repair after the tree and after global routing keeps 5 ps of hold above the 8 ps uncertainty. The
# placement stages keep the 15 ps of config.mk. With 15 ps here, hold repair ran into its limit of new
# buffers (RSZ-0060) after 12,141 of them.
export BACK_HOLD_SLACK_MARGIN = 5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/pre_grt_top.tcl
