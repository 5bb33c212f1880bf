# NAE tile: top-level make targets; each part keeps its rules beside its files

.PHONY: all test model sim signoff clean
all: test

-include flow/common.mk
-include flow/nae_slice/slice.mk
-include flow/nae_tile/tile.mk
-include model/model.mk
-include tb/tb.mk

clean:
	rm -rf build/*
