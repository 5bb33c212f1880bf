TILE = build/nae_tile
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nae_tile.json"))["files"]))')
TILE_SDC = constraints/nae_tile.sdc constraints/nae_tile_shift.sdc
TILE_SETUP = flow/nae_tile/setup.tcl flow/scripts/kit.tcl flow/scripts/checks.tcl flow/scripts/netlist.tcl flow/plan.tcl

# slice views: the routed slice's hand-off views, or the abstract of the placed slice
# ($(TILE)/slice) for a top that starts before the slice is routed
TILE_SLICE_VIEWS ?= $(SLICE_HANDOFF)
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

# fixed thread counts, so that a rebuild repeats the run through the global route (the placer, the
# tree builder, repair and the global router give the same result at the same count, while the
# detailed route can differ from one machine to another): synthesis to placement as in top run 8,
# the clock tree to the hold stage at 7, both detailed routes at 14, the final stage and GDS at 10;
# the Liberty views take one thread each (below)
$(TILE)/1_synth.v $(TILE)/2_floorplan.odb $(TILE)/3_pdn.odb $(TILE)/4_scan.odb $(TILE)/5_place.odb \
  $(TILE)/6_placed.odb: override private NUM_CORES = 8
$(TILE)/7_cts.odb $(TILE)/8_post_cts.odb $(TILE)/8_shift.odb $(TILE)/8_lite.odb $(TILE)/9_grt.odb \
  $(TILE)/9_hold.odb: override private NUM_CORES = 7
$(TILE)/10_route.odb $(TILE)/11_eco.odb: override private NUM_CORES = 14
$(TILE)/final.odb $(TILE)/final.gds: override private NUM_CORES = 10
$(TILE)/11_clock_vt.odb $(TILE)/11_levels.odb: override private NUM_CORES = 8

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
# the routed layouts of both levels, drawn by OpenROAD's own viewer
.PHONY: layout-images
layout-images: $(TILE)/final.odb $(SLICE)/final.odb
	printf '%s\n' 'read_db $(SLICE)/final.odb' 'save_image -resolution 0.2 runs/nae_slice/routed.png' > $(SLICE)/image.tcl
	xvfb-run -a $(OPENROAD) -no_init -exit $(SLICE)/image.tcl > $(SLICE)/logs/image.log 2>&1
	printf '%s\n' 'read_db $(TILE)/final.odb' 'save_image -resolution 0.8 runs/nae_tile/routed.png' > $(TILE)/image.tcl
	xvfb-run -a $(OPENROAD) -no_init -exit $(TILE)/image.tcl > $(TILE)/logs/image.log 2>&1

tile-image: $(TILE_CHECKED)
	printf '%s\n' 'read_db $(TILE_CHECKED)' 'save_image -resolution 0.8 runs/nae_tile/placed.png' > $(TILE)/image.tcl
	xvfb-run -a $(OPENROAD) -no_init -exit $(TILE)/image.tcl > $(TILE)/logs/image.log 2>&1

# the clock tree and the stages after it pick cells under the dont-use list of synthesis
TILE_BACK = $(TILE)/7_cts.odb $(TILE)/8_post_cts.odb $(TILE)/8_shift.odb $(TILE)/8_lite.odb $(TILE)/9_grt.odb \
  $(TILE)/9_hold.odb $(TILE)/11_eco.odb $(TILE)/11_clock_vt.odb
$(TILE_BACK): export DONT_USE := $(DONT_USE)

.PHONY: tile-congestion tile-cts tile-post-cts tile-shift-hold tile-lite-hold tile-grt tile-hold tile-route tile-eco tile-eco-report \
  tile-clock-vt tile-slice-balance tile-final tile-gds tile-handoff
tile-cts: $(TILE)/7_cts.odb
$(TILE)/7_cts.odb: $(TILE)/6_placed.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/cts.tcl flow/nae_tile/slice_clock.tcl $(TILE_SETUP) $(TILE_SDC) $(TILE_SLICE_FILES) \
	    $(TILE_SLICE_CLOCK_FILES),\
	  SLICE_CLOCK_CORNER=SS BUILD=$(TILE) $(STA) -no_splash -exit flow/nae_tile/slice_clock.tcl \
	    > $(TILE)/logs/7_slice_clock_SS.log 2>&1 && test -s $(TILE)/slice_clock_SS.txt \
	    || { tail -n 20 $(TILE)/logs/7_slice_clock_SS.log; exit 1; } && \
	  $(call openroad_stage,$(TILE),flow/nae_tile/cts.tcl,7_cts))

tile-post-cts: $(TILE)/8_post_cts.odb
$(TILE)/8_post_cts.odb: $(TILE)/7_cts.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/post_cts.tcl $(TILE_SETUP) $(TILE_SDC) $(TILE_SLICE_FILES),\
	  $(call openroad_stage,$(TILE),flow/nae_tile/post_cts.tcl,8_post_cts))

tile-shift-hold: $(TILE)/8_shift.odb
$(TILE)/8_shift.odb: $(TILE)/8_post_cts.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/shift_hold.tcl $(TILE_SETUP) $(TILE_SDC) $(TILE_SLICE_FILES),\
	  $(call openroad_stage,$(TILE),flow/nae_tile/shift_hold.tcl,8_shift))

tile-lite-hold: $(TILE)/8_lite.odb
$(TILE)/8_lite.odb: $(TILE)/8_shift.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/lite_hold.tcl flow/scripts/checks.tcl $(TILE_SDC) $(TILE_SLICE_FILES),\
	  $(call openroad_stage,$(TILE),flow/nae_tile/lite_hold.tcl,8_lite))

tile-grt: $(TILE)/9_grt.odb
$(TILE)/9_grt.odb: $(TILE)/8_lite.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/grt.tcl $(TILE_SETUP) $(TILE_SDC) $(TILE_SLICE_FILES),\
	  $(call openroad_stage,$(TILE),flow/nae_tile/grt.tcl,9_grt))

# the routing demand map of the global route (runs/nae_tile/congestion.png)
tile-congestion: $(TILE)/9_grt.odb
	$(call congestion_map,$<,nae_tile,0.25,M2 M3 M4 M5 M6 M7)

# hold at the fast corner alone on the global route's estimates, every path timed
TILE_HOLD_MARGIN = 15
tile-hold: $(TILE)/9_hold.odb
$(TILE)/9_hold.odb: $(TILE)/9_grt.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/hold.tcl flow/scripts/checks.tcl $(TILE_SDC) $(TILE_SLICE_FILES),\
	  export HOLD_MARGIN=$(TILE_HOLD_MARGIN) && \
	  $(call openroad_stage,$(TILE),flow/nae_tile/hold.tcl,9_hold))

tile-route: $(TILE)/10_route.odb
$(TILE)/10_route.odb: $(TILE)/9_hold.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/drt.tcl $(TILE_SETUP) $(TILE_SLICE_FILES),\
	  $(call openroad_stage,$(TILE),flow/nae_tile/drt.tcl,10_route))

# ECO round on the routed database (flow/nae_tile/eco_slow.tcl at SS, flow/nae_tile/eco_shift.tcl
# at SS and at TT, then flow/nae_tile/eco.tcl at FF, all on the extracted route): slew and setup
# edits found at the slow corner, hold buffers for shift mode at SS and TT and for the functional
# mode at the fast corner, and a new detailed route on the route's guides for every unchanged net.
# Instances named as their own net are renamed first, or the SPEF reader takes their nets' nodes
# for pins.
TILE_ECO_SLEW_TARGET = 270
TILE_ECO_SETUP_TARGET = 25
TILE_ECO_HOLD_MARGIN = 12
TILE_ECO_SHIFT_HOLD_MARGIN = 10
# the slice's hand-off netlist, extraction and constraints, from which flow/nae_tile/slice_clock.tcl
# reads the slice's own clock arrival for the input hold read against the tile's flat mean
TILE_SLICE_CLOCK_FILES = $(addprefix $(TILE_SLICE_VIEWS)/,nae_slice.v nae_slice.spef nae_slice_SS.sdc nae_slice_TT.sdc nae_slice_FF.sdc)
tile-eco: $(TILE)/11_eco.odb
$(TILE)/11_eco.odb: $(TILE)/10_route.odb FORCE
	$(call hashed,$@,$< flow/scripts/rename_instances.tcl flow/scripts/extract.tcl flow/scripts/cuts.tcl \
	    flow/nae_tile/eco_slow.tcl flow/nae_tile/eco_shift.tcl flow/nae_tile/eco_edits.tcl flow/nae_tile/eco.tcl \
	    flow/nae_tile/slice_clock.tcl flow/nae_tile/flat_reference.tcl flow/scripts/checks.tcl \
	    $(TILE_SDC) $(TILE_SLICE_FILES) $(TILE_SLICE_CLOCK_FILES),\
	  export RENAME_DB_IN=$(TILE)/10_route.odb RENAME_DB_OUT=$(TILE)/11_named.odb && \
	  $(call openroad_stage,$(TILE),flow/scripts/rename_instances.tcl,11_named) && \
	  export EXTRACT_LEVEL=nae_tile EXTRACT_DB=$(TILE)/11_named.odb EXTRACT_SPEF=$(TILE)/eco_before.spef && \
	  $(call openroad_stage,$(TILE),flow/scripts/extract.tcl,11_extract) && \
	  export TILE_SLICE_VIEWS=$(TILE_SLICE_VIEWS) ECO_SLEW_TARGET=$(TILE_ECO_SLEW_TARGET) \
	    ECO_SETUP_TARGET=$(TILE_ECO_SETUP_TARGET) ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) \
	    ECO_SHIFT_HOLD_MARGIN=$(TILE_ECO_SHIFT_HOLD_MARGIN) && \
	  for corner in SS TT FF; do \
	    SLICE_CLOCK_CORNER=$$corner BUILD=$(TILE) $(STA) -no_splash -threads $(NUM_CORES) -exit flow/nae_tile/slice_clock.tcl \
	      > $(TILE)/logs/11_slice_clock_$$corner.log 2>&1 && test -s $(TILE)/slice_clock_$$corner.txt \
	      || { tail -n 20 $(TILE)/logs/11_slice_clock_$$corner.log; exit 1; }; \
	  done && \
	  $(call openroad_stage,$(TILE),flow/nae_tile/eco_slow.tcl,11_eco_slow) && \
	  export ECO_SHIFT_CORNER=SS && $(call openroad_stage,$(TILE),flow/nae_tile/eco_shift.tcl,11_eco_shift_SS) && \
	  export ECO_SHIFT_CORNER=TT && $(call openroad_stage,$(TILE),flow/nae_tile/eco_shift.tcl,11_eco_shift_TT) && \
	  $(call openroad_stage,$(TILE),flow/nae_tile/eco.tcl,11_eco))

# a quick look at the patched layout, one mode and corner a session, each with that corner alone
# (logs/eco_report_MODE_CORNER.log); sign-off judges the final layout
tile-eco-report: $(TILE)/11_eco.odb
	export EXTRACT_LEVEL=nae_tile EXTRACT_DB=$< EXTRACT_SPEF=$(TILE)/eco_after.spef && \
	  $(call openroad_stage,$(TILE),flow/scripts/extract.tcl,eco_extract_after)
	for run in func:FF func:SS shift:SS shift:TT shift:FF; do \
	  export REPORT_DB=$< REPORT_MODE=$${run%:*} REPORT_CORNER=$${run#*:} TILE_SLICE_VIEWS=$(TILE_SLICE_VIEWS) && \
	  $(call openroad_stage,$(TILE),flow/nae_tile/eco_report.tcl,eco_report_$${run%:*}_$${run#*:}) || exit 1; \
	  grep -A4 "^ECO report" $(TILE)/logs/eco_report_$${run%:*}_$${run#*:}.log; \
	done

# clock gates whose registers stand late against the mean take a faster flavour of the same
# footprint (flow/nae_tile/clock_vt.tcl): masters change, no wire does
TILE_CLOCK_VT_TARGET = 50
tile-clock-vt: $(TILE)/11_clock_vt.odb
$(TILE)/11_clock_vt.odb: $(TILE)/11_eco.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/clock_vt.tcl flow/scripts/extract.tcl flow/scripts/cuts.tcl flow/scripts/checks.tcl \
	    $(TILE_SDC) $(TILE_SLICE_FILES),\
	  export EXTRACT_LEVEL=nae_tile EXTRACT_DB=$< EXTRACT_SPEF=$(TILE)/clock_vt.spef && \
	  $(call openroad_stage,$(TILE),flow/scripts/extract.tcl,11_clock_vt_extract) && \
	  export TILE_SLICE_VIEWS=$(TILE_SLICE_VIEWS) CLOCK_VT_TARGET=$(TILE_CLOCK_VT_TARGET) && \
	  $(call openroad_stage,$(TILE),flow/nae_tile/clock_vt.tcl,11_clock_vt))

# the slices' clock pins held to the top's registers after every stage that moves a clock arrival
# (flow/nae_tile/slice_balance.tcl): the buffers ahead of a slice pin take another flavour of the
# same footprint until each slice stands within the target at SS; then a session at each other
# corner and mode checks the limit, setup and hold. Masters change, no wire does, so the clock gate
# stage's extraction serves. The slice's own clock arrival comes from the ECO round
# (slice_clock_CORNER.txt).
TILE_SLICE_BALANCE_TARGET = 40
TILE_SLICE_BALANCE_LIMIT = 62.5
TILE_SLICE_BALANCE_CHECKS = FF:func FF:shift TT:func SS:shift
tile-slice-balance: $(TILE)/11_levels.odb
$(TILE)/11_levels.odb: $(TILE)/11_clock_vt.odb FORCE
	$(call hashed,$@,$< $(TILE)/clock_vt.spef $(foreach corner,SS TT FF,$(TILE)/slice_clock_$(corner).txt) \
	    flow/nae_tile/slice_balance.tcl flow/scripts/checks.tcl $(TILE_SDC) $(TILE_SLICE_FILES),\
	  export TILE_SLICE_VIEWS=$(TILE_SLICE_VIEWS) SLICE_BALANCE_TARGET=$(TILE_SLICE_BALANCE_TARGET) \
	    SLICE_BALANCE_LIMIT=$(TILE_SLICE_BALANCE_LIMIT) && \
	  export SLICE_BALANCE_STEP=trim SLICE_BALANCE_CORNER=SS SLICE_BALANCE_MODE=func && \
	  $(call openroad_stage,$(TILE),flow/nae_tile/slice_balance.tcl,11_levels) && \
	  for run in $(TILE_SLICE_BALANCE_CHECKS); do \
	    export SLICE_BALANCE_STEP=check SLICE_BALANCE_CORNER=$${run%:*} SLICE_BALANCE_MODE=$${run#*:} && \
	    $(call openroad_stage,$(TILE),flow/nae_tile/slice_balance.tcl,11_levels_$${run%:*}_$${run#*:}) || exit 1; \
	  done)

# the same figures on the database of any stage, without swaps, for a look at where the balance
# moves: make tile-levels-look LOOK_DB=build/nae_tile/7_cts.odb LOOK_CORNER=SS [LOOK_SPEF=FILE]
# (placement estimates without LOOK_SPEF); the log is logs/levels_look_STAGE_CORNER.log
.PHONY: tile-levels-look
LOOK_CORNER ?= SS
LOOK_SPEF ?=
tile-levels-look:
	SLICE_CLOCK_CORNER=$(LOOK_CORNER) BUILD=$(TILE) TILE_SLICE_VIEWS=$(TILE_SLICE_VIEWS) $(STA) -no_splash -exit \
	  flow/nae_tile/slice_clock.tcl > $(TILE)/logs/slice_clock_look_$(LOOK_CORNER).log 2>&1
	-export TILE_SLICE_VIEWS=$(TILE_SLICE_VIEWS) SLICE_BALANCE_TARGET=$(TILE_SLICE_BALANCE_TARGET) \
	    SLICE_BALANCE_LIMIT=$(TILE_SLICE_BALANCE_LIMIT) SLICE_BALANCE_STEP=check SLICE_BALANCE_CORNER=$(LOOK_CORNER) \
	    SLICE_BALANCE_MODE=func SLICE_BALANCE_DB=$(LOOK_DB) SLICE_BALANCE_SPEF=$(LOOK_SPEF) && \
	  $(call openroad_stage,$(TILE),flow/nae_tile/slice_balance.tcl,levels_look_$(basename $(notdir $(LOOK_DB)))_$(LOOK_CORNER))
	grep "^SLICE_BALANCE" $(TILE)/logs/levels_look_$(basename $(notdir $(LOOK_DB)))_$(LOOK_CORNER).log

# fill, final database, DEF and SPEF
tile-final: $(TILE)/final.odb
$(TILE)/final.odb: $(TILE)/11_levels.odb FORCE
	$(call hashed,$@,$< flow/nae_tile/finish.tcl flow/scripts/cuts.tcl $(TILE_SETUP) $(TILE_SDC) $(TILE_SLICE_FILES),\
	  $(call openroad_stage,$(TILE),flow/nae_tile/finish.tcl,11_final))

# GDS from the final DEF, the kit's cell layouts and the slice's own GDS
TILE_GDS_CELLS = $(SLICE_GDS_CELLS) $(SLICE)/final.gds
tile-gds: $(TILE)/final.gds
$(TILE)/final.gds: $(TILE)/final.odb $(SLICE)/final.gds FORCE
	$(call hashed,$@,$< $(TILE)/final.def $(SLICE)/final.gds $(TILE_SLICE_VIEWS)/nae_slice.lef,\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(TILE)/klayout.lyt --reference-dir $(TILE) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	      $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	      $(abspath $(TILE_SLICE_VIEWS))/nae_slice.lef > $(TILE)/logs/12_gds.log && \
	  GDS_ALLOW_EMPTY="fakeram_.*" klayout -zz -rd design_name=nae_tile -rd in_def=$(TILE)/final.def \
	    -rd in_files="$(TILE_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(TILE)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(TILE)/logs/12_gds.log 2>&1 || { tail -n 20 $(TILE)/logs/12_gds.log; false; })

# hand-off views of the top: abstract, netlist, SPEF, constraints and one Liberty file per corner,
# each written in a session with that corner alone
TILE_HANDOFF = $(TILE)/handoff
$(TILE_HANDOFF)/nae_tile_%.lib: override private NUM_CORES = 1
tile-handoff: $(foreach corner,SS TT FF,$(TILE_HANDOFF)/nae_tile_$(corner).lib) $(TILE_HANDOFF)/nae_tile.spef \
  $(TILE_HANDOFF)/nae_tile.sdc $(TILE_HANDOFF)/nae_tile_shift.sdc $(TILE)/final.gds
$(TILE_HANDOFF)/nae_tile_%.lib: $(TILE)/final.odb FORCE
	$(call hashed,$@,$< $(TILE)/final.spef flow/nae_tile/views.tcl flow/scripts/checks.tcl constraints/nae_tile.sdc $(TILE_SLICE_FILES),\
	  export VIEWS=$(TILE_HANDOFF) VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(TILE)/final.spef && \
	  $(call openroad_stage,$(TILE),flow/nae_tile/views.tcl,views_$*))
$(TILE_HANDOFF)/nae_tile.spef: $(TILE)/final.odb
	mkdir -p $(TILE_HANDOFF) && cp $(TILE)/final.spef $@
# one rule a mode, since a pattern's stem cannot be empty
$(TILE_HANDOFF)/nae_tile.sdc: constraints/nae_tile.sdc
	mkdir -p $(TILE_HANDOFF) && cp $< $@
$(TILE_HANDOFF)/nae_tile_shift.sdc: constraints/nae_tile_shift.sdc
	mkdir -p $(TILE_HANDOFF) && cp $< $@

# cells of the top by unit after synthesis, and the instances of the whole tile as placed
.PHONY: tile-size tile-size-fault
tile-size:
	TILE=$(TILE) SLICE=$(SLICE) $(OPENROAD) -exit -no_init -threads 2 scripts/tile_size.tcl

# a top netlist with a cell that the kit does not have must fail
SIZE_FAULT ?= $(TILE)/size_fault
tile-size-fault:
	mkdir -p $(SIZE_FAULT)
	ln -sf $(abspath $(TILE)/final.odb) $(SIZE_FAULT)/
	sed '0,/^  INVx1_ASAP7_75t_SL /s//  INVx9_ASAP7_75t_SL /' $(TILE)/1_synth.v > $(SIZE_FAULT)/1_synth.v
	! TILE=$(SIZE_FAULT) SLICE=$(SLICE) $(OPENROAD) -exit -no_init -threads 2 scripts/tile_size.tcl \
	  > $(SIZE_FAULT)/size.log 2>&1
	grep '^FAIL' $(SIZE_FAULT)/size.log
	grep -q '^FAIL size: .* INVx9_ASAP7_75t_SL is neither' $(SIZE_FAULT)/size.log

# worst in-tile delay of each interface at SS on the final layout (runs/nae_tile/interfaces.txt)
.PHONY: tile-interfaces
tile-interfaces: $(TILE)/final.odb
	export INTERFACE_DB=$(TILE)/final.odb INTERFACE_SPEF=$(TILE)/final.spef TILE_SLICE_VIEWS=$(TILE_SLICE_VIEWS) && \
	  $(OPENROAD) -exit -no_init -threads 2 -log $(TILE)/logs/interfaces.log scripts/interface_delays.tcl > /dev/null
	{ echo "# written by scripts/interface_delays.tcl (make tile-interfaces) from $(TILE)/final.odb, SS, functional mode"; \
	  sed -n '/^interface /,$$p' $(TILE)/logs/interfaces.log; } > runs/nae_tile/interfaces.txt
	cat runs/nae_tile/interfaces.txt

# slew at every output pin at SS on the final layout (runs/nae_tile/port_slew.txt); sign-off does
# not judge ports
.PHONY: tile-port-slew
tile-port-slew: $(TILE)/final.odb
	export PORT_DB=$(TILE)/final.odb PORT_SPEF=$(TILE)/final.spef TILE_SLICE_VIEWS=$(TILE_SLICE_VIEWS) && \
	  $(OPENROAD) -exit -no_init -threads 2 -log $(TILE)/logs/port_slew.log scripts/port_slew.tcl > /dev/null
	{ echo "# written by scripts/port_slew.tcl (make tile-port-slew) from $(TILE)/final.odb, SS, functional mode"; \
	  sed -n '/^output pins /,$$p' $(TILE)/logs/port_slew.log; } > runs/nae_tile/port_slew.txt
	cat runs/nae_tile/port_slew.txt
