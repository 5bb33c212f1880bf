BENCH_BUILD ?= build/sim
BENCH_THREADS ?= 2
BENCH_RTL ?= $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_MODELS ?= $(sort $(wildcard tb/models/*.sv))
BENCH_FILES := tb/nae_tb_memory.sv tb/nae_tile_tb.sv
BENCH_PERIOD ?= 1.25
BENCH_FLAGS ?=

# One run per entry, with commas for spaces. The reset runs start every flop
# and memory from Verilator's random initial values (rand+reset 2 with a seed).
BENCH_RUNS ?= \
	+test=protocol \
	+test=deep \
	+test=random,+seed=1 \
	+test=random,+seed=2 \
	+test=random,+seed=3 \
	+test=reset_core,+verilator+rand+reset+2,+verilator+seed+31 \
	+test=reset_lite,+verilator+rand+reset+2,+verilator+seed+32 \
	+test=reset_both,+verilator+rand+reset+2,+verilator+seed+33 \
	+test=registers \
	+test=test_mode \
	+test=workload \
	+test=flush_division

.PHONY: sim sim-build cases

cases:
	python3 tests/gen_cases.py

sim-build: $(BENCH_BUILD)/Vnae_tile_tb

$(BENCH_BUILD)/Vnae_tile_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique --top-module nae_tile_tb $(BENCH_FLAGS) \
		-Mdir $(BENCH_BUILD) -o Vnae_tile_tb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
		> $(BENCH_BUILD)/build.log 2>&1 || (tail -40 $(BENCH_BUILD)/build.log; exit 1)

sim: $(BENCH_BUILD)/Vnae_tile_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr -d '+' | tr ',' '_' | tr '=' '-'); \
		start=$$(date +%s%N); \
		$(BENCH_BUILD)/Vnae_tile_tb $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) \
			> $(BENCH_BUILD)/$$name.log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		verdict=$$(grep -v '^- ' $(BENCH_BUILD)/$$name.log | tail -1); \
		printf '%-60s %6d ms  %s\n' "$$run" $$milliseconds "$$verdict"; \
		if [ "$$verdict" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed
