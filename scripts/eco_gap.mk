# hold at FF in the ECO round's view of the final layout against sign-off's view, and the round's
# estimate of the flat mean clock arrival against the flat timing check (runs/nae_tile/eco_gap.txt)
GAP_MAKEFILE := $(lastword $(MAKEFILE_LIST))
TILE ?= build/nae_tile
OPENROAD ?= openroad
NUM_CORES ?= 4
GAP ?= $(TILE)/eco_gap
GAP_RECORD ?= runs/nae_tile/eco_gap.txt
GAP_CORNER = FF
GAP_COUNT = 50
GAP_LIBERTY ?= $(TILE_SLICE_VIEWS)/nae_slice_$(GAP_CORNER).lib
GAP_SDC_func ?= constraints/nae_tile.sdc
GAP_SDC_shift ?= constraints/nae_tile_shift.sdc
# sign-off extracts afresh, and final.spef, the flow's own extraction of the final layout, stands in for it
GAP_SIGNOFF_SPEF ?= $(TILE)/final.spef
# the parasitics that the round's fast-corner session read: the extraction with the slow corner's
# changed nets estimated, which flow/nae_tile/eco.tcl writes only when the edits changed a net
GAP_ROUND_SPEF = $(if $(wildcard $(TILE)/eco_round.spef),$(TILE)/eco_round.spef,$(TILE)/eco_before.spef)
GAP_FLAT ?= $(FLAT)
GAP_FLAT_RUNS = func_SS func_FF shift_SS shift_FF
GAP_INPUTS = $(TILE)/final.odb $(GAP_SIGNOFF_SPEF) $(TILE)/final.spef $(TILE)/eco_before.spef $(TILE)/11_named.odb \
  $(TILE)/logs/11_eco.log $(TILE)/logs/11_eco_shift_SS.log $(TILE)/logs/11_eco_shift_TT.log \
  $(foreach run,$(GAP_FLAT_RUNS),$(GAP_FLAT)/$(run).log) $(GAP_LIBERTY) $(GAP_SDC_func) $(GAP_SDC_shift)
GAP_LOGS = --round-log $(TILE)/logs/11_eco.log \
  --round-offsets func:$(TILE)/logs/11_eco.log shift:$(TILE)/logs/11_eco_shift_SS.log shift:$(TILE)/logs/11_eco_shift_TT.log \
  --flat-log $(foreach run,$(GAP_FLAT_RUNS),$(subst _,:,$(run)):$(GAP_FLAT)/$(run).log)

# $(call gap_session,NAME,SETTINGS): one session of scripts/eco_gap.tcl, log $(GAP)/NAME.log
define gap_session
	$(2) GAP_OUT=$(GAP)/$(1) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(GAP)/$(1).log \
	  scripts/eco_gap.tcl > /dev/null 2>&1 && ! grep -q '^FAIL' $(GAP)/$(1).log || { tail -n 20 $(GAP)/$(1).log; exit 1; }
endef

# $(call gap_timing,MODE,VIEW,SPEF,PATHS)
gap_timing = GAP_ROLE=timing GAP_CORNER=$(GAP_CORNER) GAP_COUNT=$(GAP_COUNT) GAP_LIBERTY="$(GAP_LIBERTY)" \
  GAP_DB=$(TILE)/final.odb GAP_SDC=$(GAP_SDC_$(1)) GAP_VIEW=$(2) GAP_SPEF=$(3) GAP_PATHS=$(4)

.PHONY: eco-gap eco-gap-fault
# The build folder is read as it stands: its files have rules of their own, and a prerequisite here
# would rebuild the layout. The logs are parsed first, so that a bad line stops the target before
# the sessions.
eco-gap:
	@for file in $(GAP_INPUTS); do \
	  test -r $$file || { echo "FAIL eco gap: cannot read $$file"; exit 1; }; \
	done
	python3 scripts/eco_gap.py logs $(GAP_LOGS)
	mkdir -p $(GAP)
	$(call gap_session,pins,GAP_ROLE=pins GAP_DB=$(TILE)/final.odb)
	python3 scripts/eco_gap.py view --spef $(GAP_ROUND_SPEF) --pins $(GAP)/pins --out $(GAP)/round_view.spef \
	  > $(GAP)/view.log || { cat $(GAP)/view.log; exit 1; }
	$(call gap_session,signoff_func,$(call gap_timing,func,signoff,$(GAP_SIGNOFF_SPEF),))
	$(call gap_session,eco_func,$(call gap_timing,func,eco,$(GAP)/round_view.spef,$(GAP)/signoff_func.paths))
	$(call gap_session,signoff_shift,$(call gap_timing,shift,signoff,$(GAP_SIGNOFF_SPEF),))
	$(call gap_session,eco_shift,$(call gap_timing,shift,eco,$(GAP)/round_view.spef,$(GAP)/signoff_shift.paths))
	python3 scripts/eco_gap.py nets --json $(foreach mode,func shift,$(GAP)/signoff_$(mode).json $(GAP)/eco_$(mode).json) \
	  --out $(GAP)/nets
	$(call gap_session,wires_before,GAP_ROLE=wires GAP_DB=$(TILE)/11_named.odb GAP_NETS=$(GAP)/nets)
	$(call gap_session,wires_after,GAP_ROLE=wires GAP_DB=$(TILE)/final.odb GAP_NETS=$(GAP)/nets)
	python3 scripts/eco_gap.py table --build $(TILE) --corner $(GAP_CORNER) $(GAP_LOGS) \
	  --view $(foreach mode,func shift,$(mode):signoff:$(GAP)/signoff_$(mode).json $(mode):eco:$(GAP)/eco_$(mode).json) \
	  --view-log $(GAP)/view.log --before-spef $(TILE)/eco_before.spef --after-spef $(TILE)/final.spef \
	  --pins $(GAP)/pins --wires-before $(GAP)/wires_before --wires-after $(GAP)/wires_after --out $(GAP_RECORD)
	cat $(GAP_RECORD)

# a build folder without final.spef, then one whose round log has an offset line out of form,
# must both stop the target
GAP_FAULT = $(TILE)/eco_gap_fault
GAP_FAULT_MAKE = $(MAKE) --no-print-directory -f $(GAP_MAKEFILE) eco-gap TILE=$(GAP_FAULT) GAP_RECORD=$(GAP_FAULT)/eco_gap.txt \
  OPENROAD="$(OPENROAD)" NUM_CORES=$(NUM_CORES) GAP_LIBERTY="$(GAP_LIBERTY)" GAP_FLAT=$(GAP_FLAT)
eco-gap-fault:
	rm -rf $(GAP_FAULT) && mkdir -p $(GAP_FAULT)/logs
	for file in final.odb eco_before.spef 11_named.odb logs/11_eco_shift_SS.log logs/11_eco_shift_TT.log; do \
	  ln -sf $(abspath $(TILE))/$$file $(GAP_FAULT)/$$file || exit 1; \
	done
	cp $(TILE)/logs/11_eco.log $(GAP_FAULT)/logs/11_eco.log
	! $(GAP_FAULT_MAKE) > $(GAP_FAULT)/missing.log 2>&1
	grep '^FAIL' $(GAP_FAULT)/missing.log
	grep -q '^FAIL eco gap: cannot read $(GAP_FAULT)/final.spef' $(GAP_FAULT)/missing.log
	ln -sf $(abspath $(TILE))/final.spef $(GAP_FAULT)/final.spef
	sed -i '0,/^\(ECO: clock .* offset\) /s//\1 about /' $(GAP_FAULT)/logs/11_eco.log
	! $(GAP_FAULT_MAKE) > $(GAP_FAULT)/unparsed.log 2>&1
	grep '^FAIL' $(GAP_FAULT)/unparsed.log
	grep -q '^FAIL eco gap: .*11_eco.log line unparsed: ECO: clock' $(GAP_FAULT)/unparsed.log
