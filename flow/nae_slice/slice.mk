SLICE = build/nae_slice
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nae_slice.json"))["files"]))')
SLICE_SDC = constraints/nae_slice.sdc constraints/nae_slice_shift.sdc
SLICE_SETUP = flow/nae_slice/setup.tcl flow/scripts/kit.tcl flow/scripts/checks.tcl flow/plan.tcl

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-placed slice-views slice-lanes12 slice-count slice-check slice-check-fault slice-constraints-fault slice-signoff-design slice-early slice-picture

# fixed thread count: a rebuild at six threads repeated the hand-off views of slice run 11 bit for bit
$(SLICE)/1_synth.v $(SLICE)/2_floorplan.odb $(SLICE)/3_pdn.odb $(SLICE)/4_scan.odb $(SLICE)/5_place.odb \
  $(SLICE)/6_placed.odb $(SLICE)/7_cts.odb $(SLICE)/8_post_cts.odb $(SLICE)/9_grt.odb $(SLICE)/10_route.odb \
  $(SLICE)/final.odb $(SLICE)/final.gds: override private NUM_CORES = 6

slice-synth: $(SLICE)/1_synth.v
$(SLICE)/1_synth.v: FORCE
	$(call hashed,$@,$(SLICE_RTL) flow/nae_slice/config.mk flow/common.mk $(SLICE_SDC),\
	  $(call orfs_synth,nae_slice,flow/nae_slice/config.mk,$(SLICE)/orfs,$(SLICE_RTL)) && \
	  cp $(SLICE)/orfs/results/asap7/nae_slice/base/1_2_yosys.v $@)

slice-floorplan: $(SLICE)/2_floorplan.odb
$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.v FORCE
	$(call hashed,$@,$< flow/nae_slice/floorplan.tcl $(SLICE_SETUP) $(SLICE_SDC),\
	  $(call openroad_stage,$(SLICE),flow/nae_slice/floorplan.tcl,2_floorplan))

slice-pdn: $(SLICE)/3_pdn.odb
$(SLICE)/3_pdn.odb: $(SLICE)/2_floorplan.odb FORCE
	$(call hashed,$@,$< flow/nae_slice/pdn.tcl $(SLICE_SETUP),\
	  $(call openroad_stage,$(SLICE),flow/nae_slice/pdn.tcl,3_pdn))

slice-scan: $(SLICE)/4_scan.odb
$(SLICE)/4_scan.odb: $(SLICE)/3_pdn.odb FORCE
	$(call hashed,$@,$< flow/nae_slice/scan.tcl $(SLICE_SETUP),\
	  $(call openroad_stage,$(SLICE),flow/nae_slice/scan.tcl,4_scan))

slice-place: $(SLICE)/5_place.odb
$(SLICE)/5_place.odb: $(SLICE)/4_scan.odb FORCE
	$(call hashed,$@,$< flow/nae_slice/place.tcl $(SLICE_SETUP) $(SLICE_SDC),\
	  $(call openroad_stage,$(SLICE),flow/nae_slice/place.tcl,5_place))

slice-placed: $(SLICE)/6_placed.odb
$(SLICE)/6_placed.odb: $(SLICE)/5_place.odb FORCE
	$(call hashed,$@,$< flow/nae_slice/repair.tcl $(SLICE_SETUP) $(SLICE_SDC),\
	  $(call openroad_stage,$(SLICE),flow/nae_slice/repair.tcl,6_placed))

# sign-off views of the SRAMs: the kit's typical Liberty without power groups
SLICE_VIEWS = $(SLICE)/views/fakeram_256x128.lib $(SLICE)/views/fakeram_256x64.lib
slice-views: $(SLICE_VIEWS)
$(SLICE)/views/%.lib: FORCE
	$(call hashed,$@,$(PLATFORM_DIR)/lib/NLDM/$*.lib flow/nae_slice/strip_power.tcl,\
	  tclsh flow/nae_slice/strip_power.tcl $(PLATFORM_DIR)/lib/NLDM/$*.lib $@)

# trial synthesis at 12 lanes, for the cell count only
slice-lanes12: $(SLICE)/lanes12/1_synth.v
$(SLICE)/lanes12/1_synth.v: FORCE
	$(call hashed,$@,$(SLICE_RTL) flow/nae_slice/config.mk flow/common.mk $(SLICE_SDC),\
	  $(call orfs_synth,nae_slice,flow/nae_slice/config.mk,$(SLICE)/lanes12,$(SLICE_RTL),VERILOG_TOP_PARAMS="LANES 12") && \
	  cp $(SLICE)/lanes12/results/asap7/nae_slice/base/1_2_yosys.v $@)

slice-count: $(SLICE)/1_synth.v $(SLICE)/lanes12/1_synth.v
	@for work in $(SLICE)/orfs $(SLICE)/lanes12; do \
	  echo "$$work: $$(grep -m1 -E '^ +[0-9]+ +\S+ +nae_slice$$' $$work/reports/asap7/nae_slice/base/synth_stat.txt)"; \
	done

# floorplan and scan targets, held on the globally placed slice
slice-check: $(SLICE)/5_place.odb
	BUILD=$(SLICE) CHECK_DB=$< $(OPENROAD) -exit -no_init -threads 1 scripts/check_slice_floorplan.tcl

# the same check on a damaged copy must fail, on the macro and on the pin
slice-check-fault: $(SLICE)/5_place.odb
	BUILD=$(SLICE) CHECK_DB=$< $(OPENROAD) -exit -no_init -threads 1 flow/nae_slice/check_fault.tcl > $(SLICE)/logs/check_fault.log
	if BUILD=$(SLICE) CHECK_DB=$(SLICE)/check_fault.odb $(OPENROAD) -exit -no_init -threads 1 \
	    scripts/check_slice_floorplan.tcl > $(SLICE)/logs/check_fault.log 2>&1; then \
	  echo "the floorplan check passed a damaged slice"; exit 1; \
	fi
	grep "^FAIL" $(SLICE)/logs/check_fault.log
	grep -q "^FAIL facing data bank pairs: 1" $(SLICE)/logs/check_fault.log
	grep -q "^FAIL pin hit .* not on the south edge" $(SLICE)/logs/check_fault.log

# the stages must stop on a constraint that matches nothing and on an unconstrained endpoint
slice-constraints-fault: $(SLICE)/4_scan.odb
	mkdir -p $(SLICE)/faults
	sed 's/get_ports {hit hit_way\*}/get_ports {hit hit_way* no_such_port}/' constraints/nae_slice.sdc > $(SLICE)/faults/unmatched.sdc
	grep -v 'drain_data\*\]$$' constraints/nae_slice.sdc > $(SLICE)/faults/unconstrained.sdc
	for fault in unmatched unconstrained; do \
	  if BUILD=$(SLICE) SDC=$(SLICE)/faults/$$fault.sdc $(OPENROAD) -exit -no_init -threads 1 \
	      flow/nae_slice/constraints_fault.tcl > $(SLICE)/logs/$$fault.log 2>&1; then \
	    echo "the stages accepted $$fault constraints"; exit 1; \
	  fi; \
	done
	grep "does not read cleanly" $(SLICE)/logs/unmatched.log
	grep "unconstrained endpoints" $(SLICE)/logs/unconstrained.log

# sign-off runs of the slice that need no routed layout
slice-signoff-design: slice-views
	signoff run signoff/nae_slice.toml --only lock,design --out build/signoff_slice_design

slice-early: $(SLICE)/5_place.odb slice-views
	signoff run signoff/nae_slice.toml --early $< --out build/signoff_early_nae_slice

# layout picture of the placed slice for runs/
slice-picture: $(SLICE)/6_placed.odb
	echo "read_db $<; write_def $(SLICE)/6_placed.def" | $(OPENROAD) -exit -no_init -threads 1 > /dev/null
	klayout -zz -rd source=$(SLICE)/6_placed.def -rd target=runs/nae_slice/placed.png -r flow/nae_slice/picture.py

# the clock tree and the stages after it pick cells under the dont-use list of synthesis
SLICE_BACK = $(SLICE)/7_cts.odb $(SLICE)/8_post_cts.odb $(SLICE)/9_grt.odb
$(SLICE_BACK): export DONT_USE := $(DONT_USE)

.PHONY: slice-congestion slice-cts slice-post-cts slice-grt slice-route slice-final slice-gds slice-handoff slice-handoff-cts
slice-cts: $(SLICE)/7_cts.odb
$(SLICE)/7_cts.odb: $(SLICE)/6_placed.odb FORCE
	$(call hashed,$@,$< flow/nae_slice/cts.tcl $(SLICE_SETUP) $(SLICE_SDC),\
	  $(call openroad_stage,$(SLICE),flow/nae_slice/cts.tcl,7_cts))

slice-post-cts: $(SLICE)/8_post_cts.odb
$(SLICE)/8_post_cts.odb: $(SLICE)/7_cts.odb FORCE
	$(call hashed,$@,$< flow/nae_slice/post_cts.tcl $(SLICE_SETUP) $(SLICE_SDC),\
	  $(call openroad_stage,$(SLICE),flow/nae_slice/post_cts.tcl,8_post_cts))

slice-grt: $(SLICE)/9_grt.odb
$(SLICE)/9_grt.odb: $(SLICE)/8_post_cts.odb FORCE
	$(call hashed,$@,$< flow/nae_slice/grt.tcl $(SLICE_SETUP) $(SLICE_SDC),\
	  $(call openroad_stage,$(SLICE),flow/nae_slice/grt.tcl,9_grt))

# the routing demand map of the global route (runs/nae_slice/congestion.png)
slice-congestion: $(SLICE)/9_grt.odb
	$(call congestion_map,$<,nae_slice,0.25,M2 M3 M4 M5 M6)

slice-route: $(SLICE)/10_route.odb
$(SLICE)/10_route.odb: $(SLICE)/9_grt.odb FORCE
	$(call hashed,$@,$< flow/nae_slice/drt.tcl $(SLICE_SETUP),\
	  $(call openroad_stage,$(SLICE),flow/nae_slice/drt.tcl,10_route))

# fill, final database, DEF and SPEF
slice-final: $(SLICE)/final.odb
$(SLICE)/final.odb: $(SLICE)/10_route.odb FORCE
	$(call hashed,$@,$< flow/nae_slice/finish.tcl flow/scripts/netlist.tcl $(SLICE_SETUP) $(SLICE_SDC),\
	  $(call openroad_stage,$(SLICE),flow/nae_slice/finish.tcl,11_final))

# GDS from the final DEF and the kit's cell layouts
# the fakeram macros have no layout and stay empty cells. The run-time technology file names
# the LEF files by absolute path, because relative ones count from the DEF's folder and a wrong
# one drops the vias with only a warning.
SLICE_GDS_CELLS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
slice-gds: $(SLICE)/final.gds
$(SLICE)/final.gds: $(SLICE)/final.odb FORCE
	$(call hashed,$@,$< $(SLICE)/final.def,\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(SLICE)/klayout.lyt --reference-dir $(SLICE) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	      $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	      $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef > $(SLICE)/logs/12_gds.log && \
	  GDS_ALLOW_EMPTY="fakeram_.*" klayout -zz -rd design_name=nae_slice -rd in_def=$(SLICE)/final.def \
	    -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(SLICE)/logs/12_gds.log 2>&1 || { tail -n 20 $(SLICE)/logs/12_gds.log; false; })

# hand-off views for the top: abstract, netlist, SPEF and one Liberty file per corner, each
# written in a session with that corner alone
SLICE_HANDOFF = $(SLICE)/handoff
$(SLICE)/handoff/nae_slice_%.lib $(SLICE)/handoff_cts/nae_slice_%.lib: override private NUM_CORES = 1
slice-handoff: $(foreach corner,SS TT FF,$(SLICE_HANDOFF)/nae_slice_$(corner).lib) $(SLICE_HANDOFF)/nae_slice.spef
$(SLICE_HANDOFF)/nae_slice_%.lib: $(SLICE)/final.odb FORCE
	$(call hashed,$@,$< $(SLICE)/final.spef flow/nae_slice/views.tcl flow/scripts/checks.tcl constraints/nae_slice.sdc,\
	  export VIEWS=$(SLICE_HANDOFF) VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(SLICE)/final.spef && \
	  $(call openroad_stage,$(SLICE),flow/nae_slice/views.tcl,views_$*))
$(SLICE_HANDOFF)/nae_slice.spef: $(SLICE)/final.odb
	mkdir -p $(SLICE_HANDOFF) && cp $(SLICE)/final.spef $@
$(SLICE_HANDOFF)/nae_slice.lef $(SLICE_HANDOFF)/nae_slice.v: $(SLICE_HANDOFF)/nae_slice_SS.lib
	test -f $@

# the same views from the repaired tree, for the top to start with
# they rest on placement parasitics and are estimates
SLICE_HANDOFF_CTS = $(SLICE)/handoff_cts
slice-handoff-cts: $(foreach corner,SS TT FF,$(SLICE_HANDOFF_CTS)/nae_slice_$(corner).lib)
$(SLICE_HANDOFF_CTS)/nae_slice_%.lib: $(SLICE)/8_post_cts.odb FORCE
	$(call hashed,$@,$< flow/nae_slice/views.tcl flow/scripts/checks.tcl constraints/nae_slice.sdc,\
	  export VIEWS=$(SLICE_HANDOFF_CTS) VIEW_CORNER=$* VIEW_DB=$< && \
	  $(call openroad_stage,$(SLICE),flow/nae_slice/views.tcl,views_cts_$*))
