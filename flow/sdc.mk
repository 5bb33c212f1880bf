# standalone SDC for the hand-off set, one file a level, mode and corner
# The committed SDC counts the port budgets from at_mean_arrival, which only the sign-off
# installation has, so each file names the register clock pin that it picks at that corner on the
# final database and SPEF, read in one session per mode and corner as sign-off reads them.
SDC_BUILD ?= build/sdc
SDC_THREADS ?= 2
SDC_SLICE ?= $(HANDOFF_SLICE)
SDC_TILE ?= $(HANDOFF_TILE)
SDC_SLICE_VIEWS ?= $(SDC_SLICE)/handoff
SDC_INSTALLATION = /opt/signoff/sdc.tcl
STA ?= sta
SDC_RUNS = func_SS func_TT func_FF shift_SS shift_TT shift_FF
sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_corner = $(word 2,$(subst _, ,$(1)))
sdc_committed = constraints/$(1)$(if $(filter shift,$(call sdc_mode,$(2))),_shift).sdc

.PHONY: slice-sdc tile-sdc handoff-sdc-check handoff-sdc-fault
slice-sdc: $(foreach run,$(SDC_RUNS),$(SDC_BUILD)/nae_slice/nae_slice_$(run).sdc)
tile-sdc: $(foreach run,$(SDC_RUNS),$(SDC_BUILD)/nae_tile/nae_tile_$(run).sdc)

# $(call sdc_resolve,LEVEL,RUN,DATABASE,SPEF,OUT,TARGET): the reference session, then the file
define sdc_resolve
( level=$(strip $(1)) run=$(strip $(2)) out=$(strip $(5)) && mkdir -p $$out && \
  SDC_LEVEL=$$level SDC_MODE=$(call sdc_mode,$(strip $(2))) SDC_CORNER=$(call sdc_corner,$(strip $(2))) \
    SDC_DB=$(strip $(3)) SDC_SPEF=$(strip $(4)) SDC_SLICE_VIEWS=$(SDC_SLICE_VIEWS) SDC_OUT=$$out \
    $(OPENROAD) -exit -no_init -threads $(SDC_THREADS) flow/sdc/reference.tcl > $$out/$${level}_$${run}_reference.log 2>&1 \
    || { tail -n 20 $$out/$${level}_$${run}_reference.log; false; } && \
  python3 flow/sdc/write_sdc.py --committed $(call sdc_committed,$(strip $(1)),$(strip $(2))) \
    --pins $$out/$${level}_$${run}.pins --database $(strip $(3)) --spef $(strip $(4)) \
    --corner $(call sdc_corner,$(strip $(2))) --target "$(strip $(6))" --out $$out/$${level}_$${run}.sdc )
endef

# the final databases are not prerequisites, since their rules would start the flow again on
# any changed input
SDC_SCRIPTS = flow/sdc/reference.tcl flow/sdc/session.tcl flow/sdc/write_sdc.py $(SDC_INSTALLATION)
$(SDC_BUILD)/nae_slice/nae_slice_%.sdc: FORCE
	@test -s $(SDC_SLICE)/final.odb -a -s $(SDC_SLICE)/final.spef || { echo "FAIL sdc: no final database and SPEF in $(SDC_SLICE)"; exit 1; }
	$(call hashed,$@,$(SDC_SLICE)/final.odb $(SDC_SLICE)/final.spef $(call sdc_committed,nae_slice,$*) $(SDC_SCRIPTS),\
	  $(call sdc_resolve,nae_slice,$*,$(SDC_SLICE)/final.odb,$(SDC_SLICE)/final.spef,$(SDC_BUILD)/nae_slice,make slice-sdc))

$(SDC_BUILD)/nae_tile/nae_tile_%.sdc: FORCE
	@test -s $(SDC_TILE)/final.odb -a -s $(SDC_TILE)/final.spef || { echo "FAIL sdc: no final database and SPEF in $(SDC_TILE)"; exit 1; }
	$(call hashed,$@,$(SDC_TILE)/final.odb $(SDC_TILE)/final.spef $(call sdc_committed,nae_tile,$*) $(SDC_SCRIPTS) \
	    $(SDC_SLICE_VIEWS)/nae_slice_$(call sdc_corner,$*).lib,\
	  $(call sdc_resolve,nae_tile,$*,$(SDC_TILE)/final.odb,$(SDC_TILE)/final.spef,$(SDC_BUILD)/nae_tile,make tile-sdc))

# the check
# Each mode and corner is timed in plain sta from the hand-off set alone, and every port's worst
# setup and hold slack must match the reference session's and sign-off's own within SDC_TOLERANCE.
# All three run the same timer on the same cells, extraction values and constraints. The sessions
# differ only in reading the netlist from Verilog or from the database, and sign-off's extraction
# of the same database with the same rules differs from the final SPEF only in the hierarchy
# divider. Anything beyond the figures' rounding (0.001 ps) is a difference in what was read.
SDC_TOLERANCE = 0.01
SDC_SIGNOFF ?= $(HANDOFF_SIGNOFF)
SDC_CHECK = $(SDC_BUILD)/check

# $(call sdc_check,LEVEL,RUN,NETLIST,SPEF,SDC,SLICE_LIB,REFERENCE,OUT,SIGNOFF)
define sdc_check
( label=$(strip $(1))/$(subst _,/,$(strip $(2))) out=$(strip $(8)) && mkdir -p $$(dirname $$out) && \
  SDC_LEVEL=$(strip $(1)) SDC_CORNER=$(call sdc_corner,$(strip $(2))) SDC_NETLIST=$(strip $(3)) SDC_SPEF=$(strip $(4)) \
    SDC_STANDALONE=$(strip $(5)) SDC_SLICE_LIB=$(strip $(6)) SDC_SLACKS=$$out.tsv \
    $(STA) -no_splash -exit -threads $(SDC_THREADS) flow/sdc/standalone.tcl > $$out.log 2>&1 \
    || { tail -n 4 $$out.log; echo "FAIL sdc/$$label: the plain sta session stopped ($$out.log)"; false; } && \
  python3 flow/sdc/compare.py --label $$label --reference $(strip $(7)) --standalone $$out.tsv --tolerance $(SDC_TOLERANCE) \
    $(if $(strip $(9)),--signoff $(strip $(9)) --pins $(patsubst %_reference.tsv,%.pins,$(strip $(7)))) )
endef

# on the set that make handoff collects, against the sign-off runs in SDC_SIGNOFF; the verdicts of
# every level, mode and corner go to SDC_CHECK/LEVEL/RUN.check
SDC_LEVELS ?= nae_slice nae_tile
SDC_CHECKS = $(foreach level,$(SDC_LEVELS),$(foreach run,$(SDC_RUNS),$(SDC_CHECK)/$(level)/$(run).check))
handoff-sdc-check: $(SDC_CHECKS)

sdc_level = $(patsubst %/,%,$(dir $(1)))
sdc_file = $(HANDOFF)/$(call sdc_level,$(1))/$(call sdc_level,$(1))$(2)
$(SDC_CHECK)/%.check: FORCE
	@rm -f $@ && mkdir -p $(dir $@)
	@$(call sdc_check,$(call sdc_level,$*),$(notdir $*),$(call sdc_file,$*,.v),\
	  $(call sdc_file,$*,_$(call sdc_corner,$(notdir $*)).spef),$(call sdc_file,$*,_$(notdir $*).sdc),\
	  $(HANDOFF)/nae_slice/nae_slice_$(call sdc_corner,$(notdir $*)).lib,\
	  $(SDC_BUILD)/$(call sdc_level,$*)/$(call sdc_level,$*)_$(notdir $*)_reference.tsv,$(SDC_CHECK)/$*,\
	  $(if $(SDC_SIGNOFF),$(SDC_SIGNOFF)/$(call sdc_level,$*)/timing/$(subst _,/,$(notdir $*)))) > $@.out; \
	  status=$$?; cat $@.out; test $$status = 0 && mv $@.out $@

# the check on the placed slice that CI builds, with placement parasitics: it must pass on the
# resolved file and fail on one with a port delay changed by 1 ps and on the unresolved copy
SDC_FAULT ?= build/handoff_sdc_fault
SDC_FAULT_DB ?= build/nae_slice/6_placed.odb
handoff-sdc-fault:
	@test -s $(SDC_FAULT_DB) || { echo "FAIL handoff-sdc-fault: $(SDC_FAULT_DB) is missing"; exit 1; }
	rm -rf $(SDC_FAULT) && mkdir -p $(SDC_FAULT)
	SDC_DB=$(SDC_FAULT_DB) SDC_NETLIST=$(SDC_FAULT)/nae_slice.v SDC_SPEF=$(SDC_FAULT)/nae_slice.spef \
	  $(OPENROAD) -exit -no_init -threads $(SDC_THREADS) flow/sdc/placed.tcl > $(SDC_FAULT)/placed.log 2>&1 \
	  || { tail -n 20 $(SDC_FAULT)/placed.log; false; }
	$(call sdc_resolve,nae_slice,func_SS,$(SDC_FAULT_DB),$(SDC_FAULT)/nae_slice.spef,$(SDC_FAULT),make handoff-sdc-fault)
	$(call sdc_check,nae_slice,func_SS,$(SDC_FAULT)/nae_slice.v,$(SDC_FAULT)/nae_slice.spef,\
	  $(SDC_FAULT)/nae_slice_func_SS.sdc,,$(SDC_FAULT)/nae_slice_func_SS_reference.tsv,$(SDC_FAULT)/resolved,)
	sed 's/-max 750 \$$drain_control$$/-max 751 $$drain_control/' $(SDC_FAULT)/nae_slice_func_SS.sdc > $(SDC_FAULT)/changed.sdc
	! $(call sdc_check,nae_slice,func_SS,$(SDC_FAULT)/nae_slice.v,$(SDC_FAULT)/nae_slice.spef,\
	  $(SDC_FAULT)/changed.sdc,,$(SDC_FAULT)/nae_slice_func_SS_reference.tsv,$(SDC_FAULT)/changed,) > $(SDC_FAULT)/changed.out
	grep '^FAIL sdc/nae_slice/func/SS/setup/close_valid standalone' $(SDC_FAULT)/changed.out
	! $(call sdc_check,nae_slice,func_SS,$(SDC_FAULT)/nae_slice.v,$(SDC_FAULT)/nae_slice.spef,\
	  constraints/nae_slice.sdc,,$(SDC_FAULT)/nae_slice_func_SS_reference.tsv,$(SDC_FAULT)/unresolved,) > $(SDC_FAULT)/unresolved.out
	grep '^FAIL sdc/nae_slice/func/SS: the plain sta session stopped' $(SDC_FAULT)/unresolved.out
	grep '/opt/signoff/sdc.tcl is sourced' $(SDC_FAULT)/unresolved.log
	@echo "PASS handoff-sdc-fault: the resolved SDC matches the reference, a changed delay and the unresolved copy fail"
