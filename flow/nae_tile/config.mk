export PLATFORM = asap7
export DESIGN_NAME = nae_tile
export DESIGN_NICKNAME = nae_tile

# the slice module itself stays out, because slang would give the black box its LANES default
export VERILOG_FILES = $(foreach file,$(filter-out %/nae_slice.sv,$(RTL_FILES)),$(abspath $(file)))
export SDC_FILE = $(abspath constraints/nae_tile.sdc)
export SYNTH_HDL_FRONTEND = slang

# nae_slice is a hardened block: synthesis reads its Liberty and keeps the eight instances as black boxes
export ADDITIONAL_LEFS = $(TILE_SLICE_VIEWS)/nae_slice.lef
export ADDITIONAL_LIBS = $(TILE_SLICE_VIEWS)/nae_slice_SS.lib

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250

# keep every module, so that regions and reports can find the units by name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
