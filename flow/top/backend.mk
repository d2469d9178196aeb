# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, and the tree runs on M4 and M5.
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/rc_top.tcl
export PRE_CTS_TCL = $(TOP_SCRIPTS)/pre_cts_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts_top.tcl

# CELL PADDING
# Run top-017 kept a site free on either side of each cell from the tree on, since the markers of run
# top-016 lay in the densest bins. It ended detailed routing with 21 markers after 4 h 12 min against
# run top-016's 4 after 134 min, twelve of them in one 20 um tile beside lane 3: the padding spread
# the cells into the channels and made routing there worse. Run top-024 padded only the south mouth of
# channel 2, by two sites a side, and had 1,964 markers there after the fifth iteration against run
# top-022's 491. Padding thins the cells there but not the wires that cross the mouth. From the same
# placement without it, and with M5 and M7 kept over the mouth, global routing left 62 gcells there
# with four or more full layers against 161 (trial top-024c). The legalizers keep no padding again;
# the setting stays so that a run can name it.
export BACK_CELL_PAD_IN_SITES = 0

# HOLD MARGIN
# Repair after the tree and after global routing keeps 5 ps of hold above the 8 ps uncertainty. The
# placement stages keep the 15 ps of config.mk. With 15 ps here, hold repair ran into its limit of new
# buffers (RSZ-0060) after 12,141 of them.
export BACK_HOLD_SLACK_MARGIN = 5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/pre_grt_top.tcl
