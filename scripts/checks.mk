# checks that the signoff command leaves to the project: flat timing across the hierarchy,
# IR drop per slice instance against the bump map, and the targets it does not measure
SLICE_SIGNOFF ?= build/signoff/nae_slice
TILE_SIGNOFF ?= build/signoff/nae_tile
SLICE ?= build/nae_slice
TILE ?= build/nae_tile
STA ?= sta
CHECKS ?= build/checks

.PHONY: check-all check-flat check-flat-fault check-flat-slice check-ir check-ir-fault check-ir-record check-targets check-targets-fault

check-all:
	@status=0; \
	for target in check-flat check-ir check-targets; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# flat timing
# one session per mode and corner: SS for setup and hold, FF for hold
FLAT = $(CHECKS)/flat
FLAT_RUNS = func_SS func_FF shift_SS shift_FF
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_sdc = constraints/$(2)$(if $(filter shift,$(call flat_mode,$(1))),_shift).sdc
FLAT_LOGS = $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).log)

# $(call flat_session,RUN,OUT,SLICE_RUN,TILE_RUN,LEVEL)
define flat_session
	FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(call flat_corner,$(1)) FLAT_SDC=$(call flat_sdc,$(1),$(5)) \
	  FLAT_OUT=$(2) SLICE_SIGNOFF=$(3) TILE_SIGNOFF=$(4) SLICE_VIEWS=$(SLICE)/views \
	  $(STA) -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl > $(2)/$(1).log 2>&1
endef

# $(call flat_verdict,LOGS): every session finished, and no item failed
define flat_verdict
	@grep -h -e '^PASS' -e '^FAIL' -e '^path' -e '^clock' $(1)
	@for log in $(1); do \
	  grep -q '^flat timing .* finished' $$log || { echo "FAIL $$log did not finish"; exit 1; }; \
	done
	@! grep -q '^FAIL' $(1)
endef

check-flat: $(FLAT_LOGS)
	$(call flat_verdict,$^)

$(FLAT)/%.log: FORCE
	$(call hashed,$@,scripts/flat_timing.tcl $(call flat_sdc,$*,nae_tile) $(SLICE)/views/fakeram_256x128.lib \
	  $(SLICE)/views/fakeram_256x64.lib $(SLICE_SIGNOFF)/layout/final.v $(TILE_SIGNOFF)/layout/final.v \
	  $(SLICE_SIGNOFF)/parasitics/$(call flat_corner,$*).spef $(TILE_SIGNOFF)/parasitics/$(call flat_corner,$*).spef,\
	  $(call flat_session,$*,$(FLAT),$(SLICE_SIGNOFF),$(TILE_SIGNOFF),nae_tile))

# the slice alone, against the slack of its own sign-off run
FLAT_SLICE = $(CHECKS)/flat_slice
check-flat-slice: $(foreach run,$(FLAT_RUNS),$(FLAT_SLICE)/$(run).log)
	$(call flat_verdict,$^)

$(FLAT_SLICE)/%.log: FORCE
	@mkdir -p $(FLAT_SLICE)
	$(call flat_session,$*,$(FLAT_SLICE),$(SLICE_SIGNOFF),,nae_slice)

# every slice instance read with a SPEF whose resistances are 50 times too high must miss setup
# (with TILE_SIGNOFF empty, the slice alone)
FLAT_FAULT = $(CHECKS)/flat_fault
check-flat-fault:
	mkdir -p $(FLAT_FAULT)/slice/layout $(FLAT_FAULT)/slice/parasitics
	ln -sf $(abspath $(SLICE_SIGNOFF)/layout/final.v) $(FLAT_FAULT)/slice/layout/final.v
	ln -sf $(abspath $(SLICE_SIGNOFF)/report.json) $(FLAT_FAULT)/slice/report.json
	awk '/^\*RES/ { resistance = 1; print; next } /^\*/ { resistance = 0 } \
	  resistance && NF == 4 { $$4 = $$4 * 50 } { print }' $(SLICE_SIGNOFF)/parasitics/SS.spef > $(FLAT_FAULT)/slice/parasitics/SS.spef
	$(call flat_session,func_SS,$(FLAT_FAULT),$(FLAT_FAULT)/slice,$(TILE_SIGNOFF),$(if $(TILE_SIGNOFF),nae_tile,nae_slice))
	grep '^FAIL' $(FLAT_FAULT)/func_SS.log
	grep -q '^FAIL flat/func/SS/setup_wns_ns' $(FLAT_FAULT)/func_SS.log
	grep -q '^flat timing .* finished' $(FLAT_FAULT)/func_SS.log

# IR drop at 1.25 times the workload's power: the table ir_instances.txt, one report an instance and
# rail under reports/ and the drop map of the worst instance, all in $(CHECKS)/ir
IR = $(CHECKS)/ir
IR_RUN ?=
check-ir:
	python3 scripts/ir_instances.py --slice-run $(SLICE_SIGNOFF) --tile-run $(TILE_SIGNOFF) --out $(IR) \
	  --run-name "$(IR_RUN)" --openroad "$(OPENROAD)" --threads $(NUM_CORES)

# the table and the drop map for runs/nae_tile/, from a check of a named run
check-ir-record:
	test -n "$(IR_RUN)" || { echo "FAIL name the run of the sign-off databases in IR_RUN"; exit 1; }
	$(MAKE) --no-print-directory check-ir
	cp $(IR)/ir_instances.txt $(IR)/ir_drop_map.png runs/nae_tile/

# the same top fed at one bump of each rail must miss the limit
IR_FAULT = $(CHECKS)/ir_fault
check-ir-fault:
	mkdir -p $(IR_FAULT)
	python3 -c 'import tomllib; sources = tomllib.load(open("signoff/nae_tile.toml", "rb"))["power"]["sources"]; \
	  print("include = \"signoff/nae_tile.limits.toml\"\n[power]"); \
	  [print(f"sources.{rail} = [[\"{layer}\", {x}, {y}]]") for rail in ("VDD", "VSS") for layer, x, y in sources[rail][:1]]' \
	  > $(IR_FAULT)/nae_tile.toml
	! python3 scripts/ir_instances.py --slice-run $(SLICE_SIGNOFF) --tile-run $(TILE_SIGNOFF) --out $(IR_FAULT) \
	  --tile-config $(IR_FAULT)/nae_tile.toml --openroad "$(OPENROAD)" --threads $(NUM_CORES) > $(IR_FAULT)/check.log 2>&1
	grep '^FAIL' $(IR_FAULT)/check.log
	grep -q '^FAIL ir/u_slice[0-7]/VDD/total_pct' $(IR_FAULT)/check.log
	! grep -q '^FAIL ir/session' $(IR_FAULT)/check.log

# utilization, SLVT share and clock arrival across the levels
check-targets: $(FLAT_LOGS)
	SLICE=$(SLICE) TILE=$(TILE) FLAT=$(FLAT) $(OPENROAD) -exit -no_init -threads 1 scripts/targets.tcl

# a slice with every cell swapped to its SLVT twin must fail the SLVT share
TARGETS_FAULT = $(CHECKS)/targets_fault
check-targets-fault: $(FLAT_LOGS)
	mkdir -p $(TARGETS_FAULT)
	ln -sf $(abspath $(SLICE)/2_floorplan.odb) $(abspath $(SLICE)/4_scan.odb) $(TARGETS_FAULT)/
	printf '%s\n' 'read_db $(SLICE)/final.odb' 'set db [ord::get_db]' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set twin [$$db findMaster [regsub {_(R|L)$$} [[$$inst getMaster] getName] _SL]]' \
	  '  if {$$twin ne "NULL"} { $$inst swapMaster $$twin }' \
	  '}' 'write_db $(TARGETS_FAULT)/final.odb' > $(TARGETS_FAULT)/swap.tcl
	$(OPENROAD) -exit -no_init $(TARGETS_FAULT)/swap.tcl > $(TARGETS_FAULT)/swap.log 2>&1
	! SLICE=$(TARGETS_FAULT) TILE=$(TILE) FLAT=$(FLAT) $(OPENROAD) -exit -no_init -threads 1 scripts/targets.tcl \
	  > $(TARGETS_FAULT)/check.log 2>&1
	grep '^FAIL' $(TARGETS_FAULT)/check.log
	grep -q '^FAIL targets/nae_slice/slvt_share_pct' $(TARGETS_FAULT)/check.log
