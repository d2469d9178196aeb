FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
TOP_WORK = $(CURDIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/schorl_trc/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/schorl_trc/base
TOP_FLOORPLAN = $(TOP_WORK)/floorplan
LANE_VIEWS ?= $(CURDIR)/build/lane/views
LANE_REPORTS ?= $(CURDIR)/build/lane/reports/asap7/trc_mac_lane/base

# DFFHQx4 has no scan twin, and the platform's config.mk overwrites DONT_USE_CELLS unless make gets it here.
# RVT is read only for the clock gate that the wrapper names.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
TOP_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) NUM_CORES=8 DONT_USE_CELLS="$(TOP_DONT_USE)" \
	LANE_VIEWS=$(LANE_VIEWS) TOP_FLOORPLAN=$(TOP_FLOORPLAN)

.PHONY: top-inputs top-synth top-floorplan top-place

# INPUT CONTENT
# As for the lane: stages are kept while the content of their inputs, the lane's views included, is unchanged.
TOP_INPUTS = flow/top.mk flow/top/config.mk flow/floorplan_top.py $(sort $(wildcard rtl/*.sv)) \
	$(sort $(wildcard constraints/schorl_trc*.sdc)) $(sort $(wildcard flow/scripts/*_top.tcl)) \
	flow/scripts/scan_swap.tcl $(LANE_VIEWS)/trc_mac_lane.lef $(LANE_VIEWS)/trc_mac_lane_slow.lib \
	$(LANE_VIEWS)/trc_mac_lane_fast.lib

top-inputs: lane-views
	mkdir -p $(TOP_WORK)
	cat $(TOP_INPUTS) | sha256sum > $(TOP_WORK)/inputs.new
	if cmp -s $(TOP_WORK)/inputs.new $(TOP_WORK)/inputs.sha; then \
		stamp=$$(date +%s); find $(TOP_WORK) -type f -exec touch -d @$$stamp {} +; \
	else \
		rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_FLOORPLAN); \
		mv $(TOP_WORK)/inputs.new $(TOP_WORK)/inputs.sha; \
	fi

top-synth: top-inputs
	$(TOP_MAKE) synth

top-floorplan: top-synth
	$(PYTHON) flow/floorplan_top.py \
		--top-stat $(TOP_REPORTS)/synth_stat.txt \
		--lane-stat $(LANE_REPORTS)/synth_stat.txt \
		--lane-lef $(LANE_VIEWS)/trc_mac_lane.lef \
		--schedule rtl/trc_schedule_pkg.sv \
		--out $(TOP_FLOORPLAN)
	$(TOP_MAKE) floorplan

# Setup repair right after placement, so that the tree starts from met paths.
top-place: top-floorplan
	$(TOP_MAKE) place place_repair_timing
