TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS = $(TOP_ROOT)/flow/scripts
LANE_VIEWS ?= $(TOP_ROOT)/build/lane/views
TOP_FLOORPLAN ?= $(TOP_ROOT)/build/top/floorplan
export TOP_SCRIPTS_DIR = $(TOP_SCRIPTS)
export LANE_VIEWS

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = schorl_trc
export DESIGN_NICKNAME = schorl_trc
export VERILOG_FILES ?= $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_ROOT)/constraints/schorl_trc.sdc
export TOP_SDC = $(SDC_FILE)
export TOP_CONSTRAINTS = $(TOP_ROOT)/constraints

# MACROS
# The lane is a hardened block. Its Liberty makes the synthesis front end take it as a black box.
MEMORY_MASTERS = fakeram_256x64 fakeram7_256x32 fakeram7_64x256
MEMORY_LEFS = $(foreach name,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lef/$(name).lef)
MEMORY_LIBS = $(foreach name,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(LANE_VIEWS)/trc_mac_lane.lef $(MEMORY_LEFS)
export ADDITIONAL_LIBS = $(LANE_VIEWS)/trc_mac_lane_slow.lib $(MEMORY_LIBS)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/trc_mac_lane_slow.lib $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/trc_mac_lane_fast.lib $(MEMORY_LIBS)

# The clock gate wrapper names the RVT ICG, so RVT is read. SLVT is read for the metal-free ECO after
# routing (eco_vt_top.tcl), which swaps cells between the flavours. make's DONT_USE_CELLS keeps both out of
# synthesis, placement, the tree and every repair before it.
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# floorplan_top.py writes the outline and the placement script from the synthesized areas.
-include $(TOP_FLOORPLAN)/outline.mk
export TOP_FLOORPLAN_TCL = $(TOP_FLOORPLAN)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_SCRIPTS)/pins_top.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/macros_top.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(TOP_SCRIPTS)/tapcell_top.tcl
export PDN_TCL = $(TOP_SCRIPTS)/pdn_top.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# Every pin is placed in the floorplan, so the flow skips its placement without pins, and the chains are
# stitched once the cells have their global places.
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/slice_registers_top.tcl

# REPAIR MARGINS
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# Every repair of slew and capacitance aims 20% inside the limits. Run top-016 left 96 pins over the
# 320 ps slew limit at SS (worst 425 ps) and one over its capacitance limit after routing, with
# estimates at global routing that had been repaired to the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# REPORTS
# The stock metrics reports take minutes a stage at this size.
export SKIP_REPORT_METRICS = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE AND ROUTING
# The stages after placement take their settings from a file of their own, so that a change there keeps placement.
include $(TOP_ROOT)/flow/top/backend.mk

# DETAILED ROUTING AND GDS
# Routing and streaming read a file of their own too, so that a change there keeps global routing.
include $(TOP_ROOT)/flow/top/finish.mk
