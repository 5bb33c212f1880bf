NUM_CORES ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# platform list plus DFFHQx4, so that every flop maps to DFFHQN* and the scan stage can swap it
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: FORCE
FORCE:

# $(call hashed,OUTPUT,INPUTS,COMMAND): run COMMAND only when the content of INPUTS differs from
# the last run that made OUTPUT. Dates are not used because the checkout is laid anew each session,
# and paths are not hashed, so that a build folder can be copied or moved.
define hashed
	@mkdir -p $(dir $(1))
	@sum=$$(sha256sum $(2) | cut -c1-64 | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$sum" = "$$(cat $(1).inputs 2>/dev/null)" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(1).inputs; \
	  echo "making $(1)"; \
	  ( $(3) ) && echo $$sum > $(1).inputs; \
	fi; \
	test -f $(1).inputs
endef

# $(call orfs_synth,LEVEL,CONFIG,WORK,RTL,EXTRA): ORFS synthesis alone, all output under WORK
define orfs_synth
	rm -rf $(3)/results/asap7/$(1)/base/1_* && mkdir -p $(3)/../logs && \
	  /usr/bin/time -a -o $(3)/../logs/stage_times.txt -f "1_synth $$(date -u +%FT%TZ) threads $(NUM_CORES) elapsed %e s peak %M kB exit %x" \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(2) WORK_HOME=$(3) \
	  RTL_FILES="$(4)" NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(5) \
	  $(3)/results/asap7/$(1)/base/1_2_yosys.v
endef

# $(call openroad_stage,BUILD,SCRIPT,LOG): one stage script, reading and writing under BUILD; its
# elapsed time and peak memory are added to BUILD/logs/stage_times.txt
define openroad_stage
	mkdir -p $(1)/logs && BUILD=$(1) /usr/bin/time -a -o $(1)/logs/stage_times.txt \
	  -f "$(3) $$(date -u +%FT%TZ) threads $(NUM_CORES) elapsed %e s peak %M kB exit %x" \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	  -log $(1)/logs/$(3).log $(2) > /dev/null || { tail -n 40 $(1)/logs/$(3).log; false; }
endef

# routing demand map of a global route: $(call congestion_map,DB,LEVEL,ADJUSTMENT,LAYERS)
# writes runs/LEVEL/congestion.png and its table runs/LEVEL/congestion.txt
define congestion_map
	$(OPENROAD) -python -no_init -exit flow/scripts/congestion_map.py $(1) runs/$(2)/congestion.png $(3) $(4) \
	  > $(dir $(1))logs/congestion.log 2>&1 || { cat $(dir $(1))logs/congestion.log; false; }
	{ echo "# written by flow/scripts/congestion_map.py (make $(2:nae_%=%)-congestion) from $(1)"; \
	  grep -v -e '^swig' -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' $(dir $(1))logs/congestion.log; } \
	  > runs/$(2)/congestion.txt
endef
