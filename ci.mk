SIGNOFF_CI := build/signoff_ci
SIGNOFF_CORES ?= 8
frl_lane_placed = $(call orfs_results,frl_lane)/3_place.odb
frlrx_placed = $(call orfs_results,frlrx)/3_place.odb

.PHONY: ci ci-function ci-flow ci-early ci-own

ci: ci-function ci-flow ci-early ci-own

# lock, design description, bench, mutants and, since RTL freeze, coverage at both levels
ci-function:
	signoff run signoff/frl_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/frl_lane_function
	signoff run signoff/frlrx.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/frlrx_function

# both levels through global placement, held to the floorplan and scan targets
ci-flow: frl_lane-place frlrx-place
	$(PYTHON) scripts/check_floorplan.py frl_lane
	$(PYTHON) scripts/check_floorplan.py frlrx
	$(PYTHON) scripts/check_lockups.py --odb $(frlrx_placed) --lane-odb $(frl_lane_placed)

# constraints and taps of every level before routing
ci-early: frl_lane-place frlrx-place
	signoff run signoff/frl_lane.toml --early $(frl_lane_placed) -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/frl_lane_early
	signoff run signoff/frlrx.toml --early $(frlrx_placed) -D partition=$(frl_lane_views) -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/frlrx_early

# own checks, each also shown failing on a bad input
ci-own: frl_lane-place frlrx-place
	scripts/xcheck.sh
	scripts/xcheck.sh --expect-fail
	! $(PYTHON) scripts/check_floorplan.py frl_lane --edit tests/cases/floorplan/frl_lane_broken.py
	! $(PYTHON) scripts/check_floorplan.py frlrx --edit tests/cases/floorplan/frlrx_broken.py
	! $(PYTHON) scripts/check_lockups.py --odb $(frlrx_placed) --lane-odb $(frl_lane_placed) --edit tests/cases/lockups/frlrx_broken.py
	$(PYTHON) scripts/scan_shift.py frl_lane --odb $(frl_lane_placed)
	$(PYTHON) scripts/scan_shift.py frlrx --odb $(frlrx_placed) --lane-odb $(frl_lane_placed)
	$(MAKE) --no-print-directory frl_lane-scan-shift-broken
