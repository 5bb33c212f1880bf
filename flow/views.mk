# Liberty views of both levels per mode and corner, each with an early view, and their comparison
# with the final netlist at the pins
VIEWS_CORNERS ?= SS TT FF
VIEWS_MODES ?= func shift
VIEWS_TILE_OUT ?= $(TILE)/handoff_views
VIEWS_SLICE_OUT ?= $(SLICE)/handoff_views
VIEWS_SLICE_FUNC ?= $(SLICE_HANDOFF)
VIEWS_TILE_DB ?= $(TILE)/final.odb
VIEWS_TILE_SPEF ?= $(TILE)/final.spef
VIEWS_SLICE_DB ?= $(SLICE)/final.odb
VIEWS_SLICE_SPEF ?= $(SLICE)/final.spef
# 1 for a database with its clock tree, 0 for a placed one (ideal clocks)
VIEWS_TILE_PROPAGATED ?= 1
VIEWS_SLICE_PROPAGATED ?= 1
VIEWS_THREADS ?= 1

VIEWS_KIT = $(PLATFORM_DIR)/lib/NLDM
VIEWS_SCRIPTS = flow/views/port_timing.tcl flow/views/netlist_ports.tcl flow/views/view_ports.tcl \
  flow/views/write_view.tcl flow/views/views.py flow/views/liberty.py
# an allowance on every arc for what the derate, slew, table and driver terms leave out; set, not
# derived (the largest residual seen was 0.51 ps: integration notes, Timing views)
VIEWS_FLOOR = 1.0

views_work = $(if $(filter nae_tile,$(1)),$(VIEWS_TILE_OUT),$(VIEWS_SLICE_OUT))/work
views_db = $(if $(filter nae_tile,$(1)),$(VIEWS_TILE_DB),$(VIEWS_SLICE_DB))
views_spef = $(if $(filter nae_tile,$(1)),$(VIEWS_TILE_SPEF),$(VIEWS_SLICE_SPEF))
views_propagated = $(if $(filter nae_tile,$(1)),$(VIEWS_TILE_PROPAGATED),$(VIEWS_SLICE_PROPAGATED))
# the resets reach synchronizers at the top and are timed by recovery and removal; the
# AXI4-Lite port is clocked by the divided clock, which write_timing_model cannot relate to a pin
views_resets = $(if $(filter nae_tile,$(1)),rst_n lite_rst_n)
views_measured = $(if $(filter nae_tile_func,$(1)_$(2)),s_axil_*)
# the top was built and signed off with the slice's functional views of make slice-handoff, so it
# is timed with them here too; the slice's own functional views are written beside them under
# another name
views_lib = $(if $(filter nae_tile,$(1)),$(VIEWS_TILE_OUT)/nae_tile$(if $(filter shift,$(2)),_shift)_$(3).lib,$(if \
  $(filter shift,$(2)),$(VIEWS_SLICE_OUT)/nae_slice_shift_$(3).lib,$(VIEWS_SLICE_FUNC)/nae_slice_$(3).lib))
views_own_lib = $(if $(filter nae_slice_func,$(1)_$(2)),$(VIEWS_SLICE_OUT)/nae_slice_func_$(3).lib,$(call views_lib,$(1),$(2),$(3)))
# the top is timed with the slice's views of the same mode and corner, and with the slice's early
# view written here for the fast side
views_macros = $(if $(filter nae_tile,$(1)),$(call views_lib,nae_slice,$(2),$(3)),$(VIEWS_KIT)/fakeram_256x128.lib $(VIEWS_KIT)/fakeram_256x64.lib)
views_macro_early = $(if $(filter nae_tile,$(1)),$(patsubst %.lib,%_early.lib,$(call views_own_lib,nae_slice,$(2),$(3))))
views_empty =
views_space = $(views_empty) $(views_empty)
views_kit_libs = $(subst $(views_space),:,$(foreach vt,RVT LVT SLVT,$(VIEWS_KIT)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz))
# the views written here, as prerequisites; the databases and the slice's hand-off views are only
# hashed, because their rules would start the flow again on any changed input
views_own = $(filter $(VIEWS_TILE_OUT)/% $(VIEWS_SLICE_OUT)/%,$(1))
# each view written here has an early view beside it, with the earliest clock-to-output of every pin
views_early = $(patsubst %.lib,%_early.lib,$(call views_own,$(1)))

# $(call views_netlist,LEVEL,MODE,CORNER,DB,SPEF,PROPAGATED,WORK): the netlist timed at its pins
define views_netlist
	mkdir -p $(7) && PORTS_LEVEL=$(1) PORTS_MODE=$(2) PORTS_CORNER=$(3) PORTS_DB=$(4) PORTS_SPEF=$(5) \
	  PORTS_PROPAGATED=$(6) PORTS_MACRO_LIBS="$(call views_macros,$(1),$(2),$(3))" PORTS_MACRO_EARLY="$(call views_macro_early,$(1),$(2),$(3))" \
	  PORTS_RESETS="$(call views_resets,$(1))" \
	  PORTS_WORK=$(7) PORTS_OUT=$(7)/$(1)_$(2)_$(3).netlist.tsv PORTS_SLEWS=$(7)/$(1)_$(2)_$(3).slews \
	  $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) flow/views/netlist_ports.tcl > $(7)/$(1)_$(2)_$(3).netlist.log 2>&1 \
	  || { tail -n 20 $(7)/$(1)_$(2)_$(3).netlist.log; false; }
endef

# $(call views_write,LEVEL,MODE,CORNER,DB,SPEF,PROPAGATED,WORK,LIB): the model, its added groups and their merge
# With ideal clocks the model's clock tree paths are those of the unbuilt tree, and a chip session with
# ideal clocks takes them off every clock-to-output arc, so they are dropped.
define views_write
	mkdir -p $(7) $(dir $(8)) && VIEW_LEVEL=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_DB=$(4) VIEW_SPEF=$(5) \
	  VIEW_PROPAGATED=$(6) VIEW_LIBRARY=$(notdir $(basename $(8))) VIEW_MACRO_LIBS="$(call views_macros,$(1),$(2),$(3))" VIEW_MACRO_EARLY="$(call views_macro_early,$(1),$(2),$(3))" \
	  VIEW_RESETS="$(call views_resets,$(1))" \
	  VIEW_MEASURED="$(call views_measured,$(1),$(2))" VIEW_SLEWS=$(7)/$(1)_$(2)_$(3).slews VIEW_WORK=$(7) \
	  VIEW_RAW=$(7)/$(1)_$(2)_$(3).raw.lib VIEW_ARCS=$(7)/$(1)_$(2)_$(3).arcs.tsv VIEW_SPREAD=$(7)/$(1)_$(2)_$(3).spread.tsv \
	  $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) flow/views/write_view.tcl > $(7)/$(1)_$(2)_$(3).write.log 2>&1 \
	  || { tail -n 20 $(7)/$(1)_$(2)_$(3).write.log; false; }; \
	python3 flow/views/views.py merge $(7)/$(1)_$(2)_$(3).raw.lib $(7)/$(1)_$(2)_$(3).arcs.tsv $(8) --cell $(1) $(if $(filter 0,$(6)),--ideal) \
	  --spread $(7)/$(1)_$(2)_$(3).spread.tsv --early $(8:.lib=_early.lib) \
	  --comment "written by flow/views/write_view.tcl and flow/views/views.py merge, $(2) mode, $(3), from $(4)"
endef

# $(call views_view,LEVEL,MODE,CORNER,LIB,WORK,PROPAGATED,EARLY[,NAME]): the view timed at its pins as a
# chip uses it, with its early view for the fast side where there is one
views_view_name = $(if $(8),$(8),$(1)_$(2)_$(3))
define views_view
	mkdir -p $(5) && python3 flow/views/views.py wrapper $(4) $(1) $(5)/$(views_view_name).wrapper.v && \
	PORTS_MODE=$(2) PORTS_CORNER=$(3) PORTS_VIEW=$(4) PORTS_VIEW_EARLY=$(7) PORTS_WRAPPER=$(5)/$(views_view_name).wrapper.v PORTS_PROPAGATED=$(6) \
	  PORTS_OUT=$(5)/$(views_view_name).view.tsv $(STA) -no_splash -threads 1 -exit flow/views/view_ports.tcl \
	  > $(5)/$(views_view_name).view.log 2>&1 || { tail -n 20 $(5)/$(views_view_name).view.log; false; }
endef

# $(call views_run_arg,LEVEL,MODE,CORNER,WORK,LIB,WRITTEN): one --run of the comparison; a view written
# here has its checks derated and was written at the slews in WRITTEN
views_run_arg = --run $(2),$(3),$(4)/$(1)_$(2)_$(3).netlist.tsv,$(4)/$(1)_$(2)_$(3).view.tsv,$(5),$(6),$(if $(6),1,0)

# rules of one level, mode and corner
define views_rules
$(call views_work,$(1))/$(1)_$(2)_$(3).netlist.tsv: $(call views_own,$(call views_macros,$(1),$(2),$(3)) $(call views_macro_early,$(1),$(2),$(3))) FORCE
	$$(call hashed,$$@,$(call views_db,$(1)) $(call views_spef,$(1)) $(VIEWS_SCRIPTS) constraints/$(1)$(if $(filter shift,$(2)),_shift).sdc \
	    $(call views_macros,$(1),$(2),$(3)) $(call views_macro_early,$(1),$(2),$(3)),\
	  $$(call views_netlist,$(1),$(2),$(3),$(call views_db,$(1)),$(call views_spef,$(1)),$(call views_propagated,$(1)),$(call views_work,$(1))))

$(call views_work,$(1))/$(1)_$(2)_$(3).view.tsv: $(call views_own_lib,$(1),$(2),$(3)) FORCE
	$$(call hashed,$$@,$(call views_own_lib,$(1),$(2),$(3)) $(call views_early,$(call views_own_lib,$(1),$(2),$(3))) $(VIEWS_SCRIPTS),\
	  $$(call views_view,$(1),$(2),$(3),$(call views_own_lib,$(1),$(2),$(3)),$(call views_work,$(1)),$(call views_propagated,$(1)),$(call views_early,$(call views_own_lib,$(1),$(2),$(3)))))
endef

# the slice's functional views of make slice-handoff, as they are, without an early view
define views_release_rules
$(call views_work,nae_slice)/nae_slice_release_$(1).view.tsv: FORCE
	$$(call hashed,$$@,$(VIEWS_SLICE_FUNC)/nae_slice_$(1).lib $(VIEWS_SCRIPTS),\
	  $$(call views_view,nae_slice,func,$(1),$(VIEWS_SLICE_FUNC)/nae_slice_$(1).lib,$(call views_work,nae_slice),$(VIEWS_SLICE_PROPAGATED),,nae_slice_release_$(1)))
endef

# the views written here, each with its early view
define views_write_rules
$(call views_own_lib,$(1),$(2),$(3)): $(call views_work,$(1))/$(1)_$(2)_$(3).netlist.tsv \
  $(call views_own,$(call views_macros,$(1),$(2),$(3)) $(call views_macro_early,$(1),$(2),$(3))) FORCE
	$$(call hashed,$$@,$$< $(call views_db,$(1)) $(call views_spef,$(1)) $(VIEWS_SCRIPTS) \
	    constraints/$(1)$(if $(filter shift,$(2)),_shift).sdc $(call views_macros,$(1),$(2),$(3)) $(call views_macro_early,$(1),$(2),$(3)),\
	  $$(call views_write,$(1),$(2),$(3),$(call views_db,$(1)),$(call views_spef,$(1)),$(call views_propagated,$(1)),$(call views_work,$(1)),$$@))

$(patsubst %.lib,%_early.lib,$(call views_own_lib,$(1),$(2),$(3))): $(call views_own_lib,$(1),$(2),$(3)) ;
endef

$(foreach level,nae_tile nae_slice,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_rules,$(level),$(mode),$(corner))))))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_write_rules,nae_tile,$(mode),$(corner)))))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_write_rules,nae_slice,$(mode),$(corner)))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_release_rules,$(corner))))

VIEWS_SLICE = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_own_lib,nae_slice,$(mode),$(corner))))
VIEWS_TILE = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_lib,nae_tile,$(mode),$(corner))))
views_tsvs = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_work,$(1))/$(1)_$(mode)_$(corner).view.tsv))
views_netlists = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_work,$(1))/$(1)_$(mode)_$(corner).netlist.tsv))

.PHONY: views-slice views-tile views-check views-check-slice views-check-tile views-check-slice-release views-fault
views-slice: $(VIEWS_SLICE)
views-tile: $(VIEWS_TILE)

views-check: views-check-slice views-check-tile

# $(call views_compare,LEVEL,NAME,RUNS): one table of every interface, mode and corner
define views_compare
	python3 flow/views/views.py compare --level $(1) --floor $(VIEWS_FLOOR) $(3) \
	  $(foreach corner,$(VIEWS_CORNERS),--kit-lib $(corner)=$(call views_kit_libs,$(corner))) \
	  --results $(call views_work,$(1))/$(2)_compare.tsv | tee $(call views_work,$(1))/$(2)_compare.txt; \
	  exit $${PIPESTATUS[0]}
endef
views_own_runs = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_run_arg,$(1),$(mode),$(corner),$(call \
  views_work,$(1)),$(call views_own_lib,$(1),$(mode),$(corner)),$(call views_work,$(1))/$(1)_$(mode)_$(corner).slews)))
views_release_runs = $(foreach corner,$(VIEWS_CORNERS),--run func,$(corner),$(call views_work,nae_slice)/nae_slice_func_$(corner).netlist.tsv,$(call \
  views_work,nae_slice)/nae_slice_release_$(corner).view.tsv,$(VIEWS_SLICE_FUNC)/nae_slice_$(corner).lib,,0)

views-check-slice: $(call views_netlists,nae_slice) $(call views_tsvs,nae_slice)
	@bash -c '$(call views_compare,nae_slice,nae_slice,$(call views_own_runs,nae_slice))'

views-check-tile: $(call views_netlists,nae_tile) $(call views_tsvs,nae_tile)
	@bash -c '$(call views_compare,nae_tile,nae_tile,$(call views_own_runs,nae_tile))'

# the slice's functional views of make slice-handoff against the same netlist figures; their checks
# carry no derate and they were written with an ideal clock
views-check-slice-release: $(foreach corner,$(VIEWS_CORNERS),$(call views_work,nae_slice)/nae_slice_func_$(corner).netlist.tsv \
  $(call views_work,nae_slice)/nae_slice_release_$(corner).view.tsv)
	@bash -c '$(call views_compare,nae_slice,nae_slice_release,$(views_release_runs))'

# the comparison must fail on a view with one arc removed and on one with an arc shifted past its
# tolerance: a functional SS view of the placed slice (ideal clocks, placement parasitics), written
# and checked here, then each damaged copy
VIEWS_FAULT ?= build/views_fault
VIEWS_FAULT_DB ?= $(SLICE)/6_placed.odb
VIEWS_FAULT_PORT = close_valid
views_fault_check = python3 flow/views/views.py compare --level nae_slice --floor $(VIEWS_FLOOR) \
  --run func,SS,$(VIEWS_FAULT)/nae_slice_func_SS.netlist.tsv,$(VIEWS_FAULT)/nae_slice_func_SS.view.tsv,$(1),$(VIEWS_FAULT)/nae_slice_func_SS.slews,1 \
  --kit-lib SS=$(call views_kit_libs,SS)
views-fault:
	test -s $(VIEWS_FAULT_DB)
	rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	$(call views_netlist,nae_slice,func,SS,$(VIEWS_FAULT_DB),,0,$(VIEWS_FAULT))
	$(call views_write,nae_slice,func,SS,$(VIEWS_FAULT_DB),,0,$(VIEWS_FAULT),$(VIEWS_FAULT)/good.lib)
	$(call views_view,nae_slice,func,SS,$(VIEWS_FAULT)/good.lib,$(VIEWS_FAULT),0,$(VIEWS_FAULT)/good_early.lib)
	$(call views_fault_check,$(VIEWS_FAULT)/good.lib) --results $(VIEWS_FAULT)/good.tsv > $(VIEWS_FAULT)/good.log \
	  || { cat $(VIEWS_FAULT)/good.log; false; }
	grep '^PASS views nae_slice' $(VIEWS_FAULT)/good.log
	for view in "" _early; do \
	  python3 flow/views/views.py fault $(VIEWS_FAULT)/good$$view.lib $(VIEWS_FAULT)/missing$$view.lib --cell nae_slice \
	    --port $(VIEWS_FAULT_PORT) --timing-type setup_rising || exit 1; \
	done
	$(call views_view,nae_slice,func,SS,$(VIEWS_FAULT)/missing.lib,$(VIEWS_FAULT),0,$(VIEWS_FAULT)/missing_early.lib)
	! $(call views_fault_check,$(VIEWS_FAULT)/missing.lib) > $(VIEWS_FAULT)/missing.log
	grep '^FAIL views: nae_slice func SS $(VIEWS_FAULT_PORT) setup rise rise: missing in the view' $(VIEWS_FAULT)/missing.log
	shift=$$(awk -F'\t' '$$4 == "$(VIEWS_FAULT_PORT)" && $$5 == "hold" && $$6 == "rise" { print $$9 - ($$8 - $$7) + 5 }' $(VIEWS_FAULT)/good.tsv); \
	  test -n "$$shift" && echo "hold of $(VIEWS_FAULT_PORT) shifted by $$shift ps" && \
	  for view in "" _early; do \
	    python3 flow/views/views.py fault $(VIEWS_FAULT)/good$$view.lib $(VIEWS_FAULT)/shifted$$view.lib --cell nae_slice \
	      --port $(VIEWS_FAULT_PORT) --timing-type hold_rising --shift $$shift || exit 1; \
	  done
	$(call views_view,nae_slice,func,SS,$(VIEWS_FAULT)/shifted.lib,$(VIEWS_FAULT),0,$(VIEWS_FAULT)/shifted_early.lib)
	! $(call views_fault_check,$(VIEWS_FAULT)/shifted.lib) > $(VIEWS_FAULT)/shifted.log
	grep '^FAIL views: nae_slice func SS $(VIEWS_FAULT_PORT) hold rise rise: view .* past the tolerance' $(VIEWS_FAULT)/shifted.log
	@echo "PASS views-fault: the comparison fails on the view without an arc and on the view with a shifted arc"
