SLICE = build/nae_slice
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nae_slice.json"))["files"]))')
SLICE_SDC = constraints/nae_slice.sdc constraints/nae_slice_shift.sdc
SLICE_SETUP = flow/nae_slice/setup.tcl flow/scripts/kit.tcl flow/scripts/checks.tcl flow/plan.tcl

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-placed slice-views slice-lanes12 slice-count slice-check slice-check-fault slice-constraints-fault slice-signoff-design slice-early slice-picture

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
