export DESIGN_NAME = nae_slice
export DESIGN_NICKNAME = nae_slice
export PLATFORM = asap7

export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(abspath $(file)))
export SDC_FILE = $(abspath constraints/nae_slice.sdc)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250

# keep the lane hierarchy, since flat synthesis merges equal pipeline registers across lanes
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# adders go through the liberty mapping with the rest, without the kit's full-adder map or the generic abc pass
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
