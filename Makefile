# NAE tile: top-level make targets; each part keeps its rules beside its files

.PHONY: all test test-function test-flow model sim signoff clean
all: test

-include flow/common.mk
-include flow/nae_slice/slice.mk
-include flow/nae_tile/tile.mk
-include flow/handoff.mk
-include flow/sdc.mk
-include flow/views.mk
-include model/model.mk
-include tb/tb.mk
-include scripts/checks.mk
-include scripts/sim_checks.mk
-include scripts/eco_gap.mk

# the CI checks: reference model, four-state reset simulation, bench, coverage and mutants on both levels,
# then the slice through global placement with its floorplan checks, the early sign-off run of each
# level, and the fault cases of the standalone SDC's check and of the timing views' check on the
# placed slice
test:
	$(MAKE) -j2 test-function test-flow

test-function:
	python3 -m pytest -q tests
	$(MAKE) check-reset-x check-reset-x-fault handoff-fault
	signoff run signoff/nae_tile.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/ci/nae_tile_function
	signoff run signoff/nae_slice.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/ci/nae_slice_function

test-flow:
	$(MAKE) slice-place slice-check slice-check-fault slice-constraints-fault slice-early
	$(MAKE) slice-placed tile-early TILE_SLICE_VIEWS=build/nae_tile/slice
	$(MAKE) handoff-sdc-fault views-fault

# every level from RTL to GDS and its hand-off views, the sign-off command on each level and the
# project's own checks. It takes hours and runs outside CI. The slice's sign-off run goes beside
# the top's build, which needs only the slice's hand-off views. A failure of one part does not stop
# the others, and the target fails at the end if any part failed. Elapsed time and peak memory of
# each part go to build/signoff_times.txt, and those of each flow stage to build/LEVEL/logs/stage_times.txt.
# RECORD=1 passes --record to both sign-off runs, which then write their main figures to
# runs/signoff.csv (commit the file after a run of record); without it the check 'record' compares
# the run with the committed figures. RELEASE=1 passes --release to both sign-off runs, which then
# judge the release bars (nothing may be open) in place of the whole run's
SLICE_SIGNOFF_JOBS ?= 6
SIGNOFF_RECORD = $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)
TIMED = /usr/bin/time -a -o build/signoff_times.txt -f "%C: start $$(date -u +%FT%TZ) elapsed %e s peak %M kB exit %x"
signoff:
	mkdir -p build; status=0; \
	$(TIMED) $(MAKE) slice-gds slice-handoff slice-views || status=1; \
	{ $(TIMED) signoff run signoff/nae_slice.toml -j $(SLICE_SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff_nae_slice.log 2>&1; } & \
	slice_run=$$!; \
	$(TIMED) $(MAKE) tile-gds tile-handoff || status=1; \
	wait $$slice_run || status=1; \
	tail -n 40 build/signoff_nae_slice.log; \
	$(TIMED) signoff run signoff/nae_tile.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) || status=1; \
	$(TIMED) $(MAKE) -k check-all check-scan check-reset-x SLICE_SIGNOFF=build/signoff/nae_slice \
	  TILE_SIGNOFF=build/signoff/nae_tile || status=1; \
	exit $$status

clean:
	rm -rf build/*
