PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
LANES ?= 8

include flow/lane.mk
include flow/top.mk

.PHONY: test ci generated schedule cases function early check-floorplan signoff clean

# CI
test: generated function early check-floorplan

ci: test

# GENERATED FILES
# Both generators are deterministic, so CI rebuilds their outputs and compares them with the committed ones.
generated: schedule cases

schedule:
	mkdir -p build/generated
	$(PYTHON) scripts/trc_schedule.py --table --lanes $(LANES) --package build/generated/trc_schedule_pkg.sv
	diff -u rtl/trc_schedule_pkg.sv build/generated/trc_schedule_pkg.sv

cases:
	rm -rf build/generated/cases
	$(PYTHON) scripts/make_cases.py --out build/generated/cases
	diff -r tests/cases build/generated/cases

# FUNCTION
function:
	$(SIGNOFF) run signoff/trc_mac_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/lane-function
	$(SIGNOFF) run signoff/schorl_trc.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/top-function

# CONSTRAINTS AND PLACEMENT
early: lane-views top-place
	$(SIGNOFF) run signoff/trc_mac_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE_RESULTS)/3_place.odb --out build/signoff/lane-early
	$(SIGNOFF) run signoff/schorl_trc.toml -j $(SIGNOFF_JOBS) --early $(TOP_RESULTS)/3_6_place_repair_timing.odb --out build/signoff/top-early

check-floorplan: top-place
	$(PYTHON) scripts/check_floorplan.py --odb $(TOP_RESULTS)/3_6_place_repair_timing.odb --config flow/top/config.mk \
		--floorplan $(TOP_FLOORPLAN) --out build/check-floorplan

# SIGN-OFF
signoff: lane-views
	$(SIGNOFF) run signoff/trc_mac_lane.toml -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/lane build/top build/signoff build/generated build/check-floorplan
