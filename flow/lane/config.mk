LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_SCRIPTS = $(LANE_ROOT)/flow/scripts

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = trc_mac_lane
export DESIGN_NICKNAME = trc_mac_lane
export VERILOG_FILES = $(LANE_ROOT)/rtl/trc_mac_lane.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LANE_ROOT)/constraints/trc_mac_lane.sdc
export LANE_SDC = $(SDC_FILE)
export NUM_CORES = 4

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT = LVT

# SYNTHESIS
# The SDC picks its period by mode, which the platform's period scan cannot read.
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock FAx1 and HAxp5 map left the 20x10 partial product 231 ps short at synthesis, and Yosys's
# own adders met it with 251 ps to spare.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# 380 um2 of synthesized cells at 55%, in a narrow outline so that eight lanes and the corridor fit in one row
# beside the east column.
export DIE_AREA = 0 0 17.28 43.74
export CORE_AREA = 0.54 0.54 16.74 43.20
export IO_CONSTRAINTS = $(LANE_SCRIPTS)/pins_lane.tcl
export PDN_TCL = $(LANE_SCRIPTS)/pdn_lane.tcl
export POST_FLOORPLAN_TCL = $(LANE_SCRIPTS)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_SCRIPTS)/scan_stitch.tcl

# CLOCK TREE AND REPAIR
export LAYER_PARASITICS_FILE = $(LANE_SCRIPTS)/rc_lane.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_SCRIPTS)/post_cts.tcl
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
