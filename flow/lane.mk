FLOW_HOME ?= /opt/orfs/flow
LANE_WORK = $(CURDIR)/build/lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/trc_mac_lane/base
LANE_VIEWS = $(LANE_WORK)/views

# DFFHQx4 has no scan twin, and the platform's config.mk overwrites DONT_USE_CELLS unless make gets it here.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# With -j1 the flow's own steps stay in sequence when the project's make runs jobs side by side.
LANE_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
	WORK_HOME=$(LANE_WORK) DONT_USE_CELLS="$(LANE_DONT_USE)"

.PHONY: lane-inputs lane-synth lane-place lane-route lane-final lane-views lane-views-slow lane-views-fast \
	lane-views-typical

# INPUT CONTENT
# ORFS rebuilds by dates. A checkout has new dates and a changed configuration may have none, so the
# stages are kept when the inputs' content is unchanged and dropped when it changed.
LANE_INPUTS = flow/lane.mk flow/lane/config.mk rtl/trc_mac_lane.sv constraints/trc_mac_lane.sdc \
	$(sort $(wildcard flow/scripts/*_lane.tcl)) flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/post_cts.tcl

lane-inputs:
	mkdir -p $(LANE_WORK)
	cat $(LANE_INPUTS) | sha256sum > $(LANE_WORK)/inputs.new
	if cmp -s $(LANE_WORK)/inputs.new $(LANE_WORK)/inputs.sha; then \
		stamp=$$(date +%s); find $(LANE_WORK) -type f -exec touch -d @$$stamp {} +; \
	else \
		rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/reports $(LANE_WORK)/objects $(LANE_VIEWS); \
		mv $(LANE_WORK)/inputs.new $(LANE_WORK)/inputs.sha; \
	fi

lane-synth: lane-inputs
	$(LANE_MAKE) synth

lane-place: lane-synth
	$(LANE_MAKE) place

lane-route: lane-place
	$(LANE_MAKE) cts route

# The flow merges the GDS again on every call, with a new timestamp in its header, which would change
# the file that the top and the lane's sign-off read. A kept stage keeps its GDS.
lane-final: lane-route
	test -f $(LANE_RESULTS)/6_final.gds || $(LANE_MAKE) finish

# One session for each corner: with both loaded, write_timing_model gives the fast view the slow clock-to-output.
# The sessions only read the final database, so they can run side by side.
lane-views: lane-views-slow lane-views-fast lane-views-typical
	cp $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS)/trc_mac_lane.gds

lane-views-slow lane-views-fast: lane-views-%: lane-final
	mkdir -p $(LANE_VIEWS)
	$(LANE_MAKE) run CORNERS=$* LANE_VIEWS=$(LANE_VIEWS) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/views_lane.tcl RUN_LOG_NAME_STEM=7_views_$*

lane-views-typical: lane-final
	mkdir -p $(LANE_VIEWS)
	$(LANE_MAKE) run CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' LANE_VIEWS=$(LANE_VIEWS) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/views_lane.tcl RUN_LOG_NAME_STEM=7_views_typical
