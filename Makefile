# NAE tile: top-level make targets; each part keeps its rules beside its files

.PHONY: all test test-function test-flow model sim signoff clean
all: test

-include flow/common.mk
-include flow/nae_slice/slice.mk
-include flow/nae_tile/tile.mk
-include model/model.mk
-include tb/tb.mk

# the CI checks: reference model, bench and mutants on both levels, then the slice through
# global placement with its floorplan checks, and the early sign-off run of each level
test:
	$(MAKE) -j2 test-function test-flow

test-function:
	python3 -m pytest -q tests
	signoff run signoff/nae_tile.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out build/ci/nae_tile_function
	signoff run signoff/nae_slice.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out build/ci/nae_slice_function

test-flow:
	$(MAKE) slice-place slice-check slice-check-fault slice-constraints-fault slice-early
	$(MAKE) slice-placed tile-early

clean:
	rm -rf build/*
