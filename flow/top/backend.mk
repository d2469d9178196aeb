# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, and the tree runs on M4 and M5.
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/rc_top.tcl
export PRE_CTS_TCL = $(TOP_SCRIPTS)/pre_cts_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts_top.tcl
