HANDOFF = build/handoff
HANDOFF_RUN ?=
HANDOFF_SLICE ?= build/nae_slice
HANDOFF_TILE ?= build/nae_tile
HANDOFF_SIGNOFF ?= build/signoff
# the sign-off reports whose verdicts the manifest lists; a release adds its release runs' reports
HANDOFF_REPORTS ?= $(HANDOFF_SIGNOFF)/nae_slice/report.json $(HANDOFF_SIGNOFF)/nae_tile/report.json

# $(call handoff_set,LEVEL,BUILD): every file of a level as NAME=SOURCE
# ASAP7 has one RC rule set, so the one extraction stands for each corner's SPEF. The SDC files
# are the standalone ones of flow/sdc.mk, one a mode and corner, since the committed SDC reads
# only with the sign-off installation.
handoff_set = $(1)/final.odb=$(2)/final.odb $(1)/final.gds=$(2)/final.gds \
  $(1)/$(1).lef=$(2)/handoff/$(1).lef $(1)/$(1).v=$(2)/handoff/$(1).v \
  $(foreach corner,SS TT FF,$(1)/$(1)_$(corner).spef=$(2)/handoff/$(1).spef) \
  $(foreach run,$(SDC_RUNS),$(1)/$(1)_$(run).sdc=$(SDC_BUILD)/$(1)/$(1)_$(run).sdc)

# Liberty views of flow/views, each with its early view for the fast side
# The top was built and signed off with the slice's views of make slice-handoff, which keep their
# names; the slice's functional views of flow/views go beside them as nae_slice_func_*.
handoff_views = $(foreach corner,SS TT FF,$(foreach view,$(2),$(1)/$(view)_$(corner).lib=$(3)/$(view)_$(corner).lib \
  $(1)/$(view)_$(corner)_early.lib=$(3)/$(view)_$(corner)_early.lib))
HANDOFF_LIBERTY = $(call handoff_views,nae_tile,nae_tile nae_tile_shift,$(VIEWS_TILE_OUT)) \
  $(call handoff_views,nae_slice,nae_slice_func nae_slice_shift,$(VIEWS_SLICE_OUT)) \
  $(foreach corner,SS TT FF,nae_slice/nae_slice_$(corner).lib=$(HANDOFF_SLICE)/handoff/nae_slice_$(corner).lib)

# scan: the chain order of each level as the stitching stages wrote it (the tile's 20 chains composed
# by make tile-scan-view), and the flops that capture an unknown value in test mode, for the pattern
# generator to mask (make scan-masked-flops, from the final netlists); make check-scan writes both
HANDOFF_SCAN = build/sim_checks/scan
HANDOFF_FILES = $(call handoff_set,nae_slice,$(HANDOFF_SLICE)) $(call handoff_set,nae_tile,$(HANDOFF_TILE)) $(HANDOFF_LIBERTY) \
  nae_slice/nae_slice_scan_chains.txt=$(HANDOFF_SLICE)/scan_chains.txt \
  nae_tile/nae_tile_scan_chains.txt=$(HANDOFF_TILE)/scan_chains_tile.txt \
  nae_tile/nae_tile_masked_flops.txt=$(HANDOFF_SCAN)/masked_flops.txt

# The slice's views of make slice-handoff are taken as slice-handoff left them, and are not named as
# prerequisites, because their rules would start the flow again on any changed input. The views of
# flow/views are written and compared with the final netlists, and the standalone SDC files resolved,
# where their inputs changed. The set is timed from its own files against the reference sessions
# before the manifest is written.
.PHONY: handoff
handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "FAIL handoff: name the run in HANDOFF_RUN"; exit 1; }
	$(MAKE) --no-print-directory SLICE=$(HANDOFF_SLICE) TILE=$(HANDOFF_TILE) VIEWS_SLICE_OUT=$(VIEWS_SLICE_OUT) \
	  VIEWS_TILE_OUT=$(VIEWS_TILE_OUT) views-tile views-slice views-check
	$(MAKE) --no-print-directory slice-sdc tile-sdc
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  test -s $${file#*=} || { echo "FAIL handoff: $${file#*=} is missing"; missing=1; }; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF)/nae_slice $(HANDOFF)/nae_tile $(HANDOFF)/manifest.txt
	mkdir -p $(HANDOFF)/nae_slice $(HANDOFF)/nae_tile
	@for file in $(HANDOFF_FILES); do \
	  echo "cp $${file#*=} $(HANDOFF)/$${file%%=*}"; \
	  cp $${file#*=} $(HANDOFF)/$${file%%=*} || exit 1; \
	done
	$(MAKE) --no-print-directory -k handoff-sdc-check
	python3 flow/scripts/handoff_manifest.py --run "$(HANDOFF_RUN)" --folder $(HANDOFF) \
	  $(foreach report,$(HANDOFF_REPORTS),--signoff $(report)) \
	  $(HANDOFF_FILES)

# the manifest's checks, each seen to fail on a bad input in a folder of its own: a copied file whose
# SHA-256 differs from the one a sign-off run recorded for its source, a database that no sign-off
# run read, and a committed SDC handed off as a standalone one. All are judged before the manifest
# asks git for the commit.
HANDOFF_FAULT = build/handoff_fault
.PHONY: handoff-fault
handoff-fault:
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/copy/nae_tile
	printf 'signed off\n' > $(HANDOFF_FAULT)/final.odb
	printf 'changed after sign-off\n' > $(HANDOFF_FAULT)/copy/nae_tile/final.odb
	printf '{"name": "nae_tile", "verdict": "SIGNOFF PASS", "inputs": {"%s": "%s"}}\n' $(HANDOFF_FAULT)/final.odb \
	  $$(sha256sum $(HANDOFF_FAULT)/final.odb | cut -c1-64) > $(HANDOFF_FAULT)/signed.json
	printf '{"name": "nae_tile", "verdict": "SIGNOFF PASS", "inputs": {}}\n' > $(HANDOFF_FAULT)/unread.json
	! python3 flow/scripts/handoff_manifest.py --run fault --folder $(HANDOFF_FAULT)/copy \
	  --signoff $(HANDOFF_FAULT)/signed.json nae_tile/final.odb=$(HANDOFF_FAULT)/final.odb > $(HANDOFF_FAULT)/differs.log
	grep "FAIL handoff: nae_tile/final.odb differs from $(HANDOFF_FAULT)/final.odb as signed off" $(HANDOFF_FAULT)/differs.log
	cp $(HANDOFF_FAULT)/final.odb $(HANDOFF_FAULT)/copy/nae_tile/final.odb
	! python3 flow/scripts/handoff_manifest.py --run fault --folder $(HANDOFF_FAULT)/copy \
	  --signoff $(HANDOFF_FAULT)/unread.json nae_tile/final.odb=$(HANDOFF_FAULT)/final.odb > $(HANDOFF_FAULT)/unread.log
	grep "FAIL handoff: $(HANDOFF_FAULT)/final.odb is not among the inputs of the sign-off runs" $(HANDOFF_FAULT)/unread.log
	cp constraints/nae_tile.sdc $(HANDOFF_FAULT)/copy/nae_tile/nae_tile_func_SS.sdc
	! python3 flow/scripts/handoff_manifest.py --run fault --folder $(HANDOFF_FAULT)/copy \
	  nae_tile/nae_tile_func_SS.sdc=constraints/nae_tile.sdc > $(HANDOFF_FAULT)/copied_sdc.log
	grep "FAIL handoff: nae_tile/nae_tile_func_SS.sdc is not a standalone SDC" $(HANDOFF_FAULT)/copied_sdc.log
	@echo "PASS handoff-fault: the three bad inputs fail the manifest"
