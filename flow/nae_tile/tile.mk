TILE = build/nae_tile
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nae_tile.json"))["files"]))')
TILE_SDC = constraints/nae_tile.sdc constraints/nae_tile_shift.sdc
TILE_SETUP = flow/nae_tile/setup.tcl flow/scripts/kit.tcl flow/scripts/checks.tcl flow/plan.tcl

# slice views, written from the placed slice unless another folder is named
TILE_SLICE_VIEWS ?= $(TILE)/slice
TILE_SLICE_FILES = $(addprefix $(TILE_SLICE_VIEWS)/,nae_slice.lef nae_slice_SS.lib nae_slice_TT.lib nae_slice_FF.lib)
export TILE_SLICE_VIEWS

.PHONY: tile-abstract tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-placed \
  tile-check tile-check-fault tile-early tile-image tile-test

tile-abstract: $(TILE)/slice/nae_slice.lef
$(TILE)/slice/nae_slice.lef: build/nae_slice/6_placed.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/slice_abstract.tcl,\
	  mkdir -p $(TILE)/slice && \
	  for corner in slow typical fast; do \
	    BUILD=$(TILE) CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	      -log $(TILE)/slice/$$corner.log flow/nae_tile/slice_abstract.tcl > /dev/null || exit 1; \
	  done)

tile-synth: $(TILE)/1_synth.v
$(TILE)/1_synth.v: $(TILE_SLICE_VIEWS)/nae_slice.lef FORCE
	$(call hashed,$@,$(TILE_RTL) flow/nae_tile/config.mk flow/common.mk $(TILE_SDC) $(TILE_SLICE_FILES),\
	  $(call orfs_synth,nae_tile,flow/nae_tile/config.mk,$(TILE)/orfs,$(TILE_RTL),TILE_SLICE_VIEWS=$(abspath $(TILE_SLICE_VIEWS))) && \
	  cp $(TILE)/orfs/results/asap7/nae_tile/base/1_2_yosys.v $@)

tile-floorplan: $(TILE)/2_floorplan.odb
$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v FORCE
	$(call hashed,$@,$< flow/nae_tile/floorplan.tcl $(TILE_SETUP) $(TILE_SDC) $(TILE_SLICE_FILES),\
	  $(call openroad_stage,$(TILE),flow/nae_tile/floorplan.tcl,2_floorplan))

tile-pdn: $(TILE)/3_pdn.odb
$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/pdn.tcl $(TILE_SETUP) $(TILE_SLICE_FILES),\
	  $(call openroad_stage,$(TILE),flow/nae_tile/pdn.tcl,3_pdn))

tile-scan: $(TILE)/4_scan.odb
$(TILE)/4_scan.odb: $(TILE)/3_pdn.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/scan.tcl $(TILE_SETUP) $(TILE_SLICE_FILES),\
	  $(call openroad_stage,$(TILE),flow/nae_tile/scan.tcl,4_scan))

tile-place: $(TILE)/5_place.odb
$(TILE)/5_place.odb: $(TILE)/4_scan.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/place.tcl $(TILE_SETUP) $(TILE_SDC) $(TILE_SLICE_FILES),\
	  $(call openroad_stage,$(TILE),flow/nae_tile/place.tcl,5_place))

tile-placed: $(TILE)/6_placed.odb
$(TILE)/6_placed.odb: $(TILE)/5_place.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/repair.tcl $(TILE_SETUP) $(TILE_SDC) $(TILE_SLICE_FILES),\
	  $(call openroad_stage,$(TILE),flow/nae_tile/repair.tcl,6_placed))

# floorplan targets on the placed top
TILE_CHECKED ?= $(TILE)/5_place.odb
tile-check: $(TILE_CHECKED)
	DATABASE=$(TILE_CHECKED) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_tile_floorplan.tcl

# the check must refuse a top in which one south slice is not mirrored
tile-check-fault: $(TILE_CHECKED)
	printf '%s\n' 'read_db $(TILE_CHECKED)' 'set slice [[ord::get_db_block] findInst u_slice5]' \
	  '$$slice setPlacementStatus PLACED' '$$slice setOrient R0' 'write_db $(TILE)/fault.odb' > $(TILE)/fault.tcl
	$(OPENROAD) -exit -no_init $(TILE)/fault.tcl > /dev/null
	! DATABASE=$(TILE)/fault.odb $(OPENROAD) -exit -no_init scripts/check_tile_floorplan.tcl > $(TILE)/fault.log 2>&1
	grep "u_slice5" $(TILE)/fault.log

TILE_EARLY ?= $(TILE)/1_synth.v
tile-early: $(TILE_EARLY)
	signoff run signoff/nae_tile.toml -j $(NUM_CORES) -D slice_views=$(TILE_SLICE_VIEWS) --early $(TILE_EARLY) --out build/signoff_tile_early

tile-test: tile-early tile-check tile-check-fault

# layout picture of the placed top for runs/
tile-image: $(TILE_CHECKED)
	printf '%s\n' 'read_db $(TILE_CHECKED)' 'save_image -resolution 0.8 runs/nae_tile/placed.png' > $(TILE)/image.tcl
	xvfb-run -a $(OPENROAD) -no_init -exit $(TILE)/image.tcl > $(TILE)/logs/image.log 2>&1
