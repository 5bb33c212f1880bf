SIM_CHECKS ?= build/sim_checks
SIM_THREADS ?= 4
SLICE_NETLIST ?= build/nae_slice/handoff/nae_slice.v
TILE_NETLIST ?= build/nae_tile/handoff/nae_tile.v
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
CELL_MODELS := tb/models/asap7_cells.sv $(SRAM_MODELS)

.PHONY: check-scan check-scan-slice check-scan-tile check-scan-fault check-scan-synthetic
.PHONY: tile-scan-view check-scan-order-fault scan-masked-flops
.PHONY: check-reset-x check-reset-x-fault

# scan shift through every chain of the final netlists
# the slice runs in Icarus with four states (about three minutes). The tile, eight slices and its
# own logic, runs in Verilator from two random starts by default (on a copy of the netlist whose
# buffers named as their own nets are renamed, which Verilator needs), and captured bits that differ
# between the two starts stand in for unknown values. The victim registers of the tag SRAMs are
# allowed to differ, because the SRAM read data is undefined while scan_mode holds the SRAMs
# disabled. The bits allowed to differ are the masked-flop list that scan-masked-flops writes from
# the netlists (SCAN_ALLOW="--allow '*u_tags/victim_*'" allows the victim registers by name
# instead). TILE_SCAN_SIMULATOR=icarus runs the tile with four states instead, which took 19 minutes
# with eight slices and a stand-in top.
SCAN := $(SIM_CHECKS)/scan
SCAN_RANDOM_CAPTURE ?= *u_tags/victim_*
SCAN_ALLOW ?= --allow-list $(SCAN)/masked_flops.txt
TILE_SCAN_SIMULATOR ?= verilator
TILE_CHAIN_BLOCKS := 0:u_slice0 1:u_slice0 2:u_slice1 3:u_slice1 4:u_slice2 5:u_slice2 6:u_slice3 7:u_slice3 \
	8:u_slice4 9:u_slice4 10:u_slice5 11:u_slice5 12:u_slice6 13:u_slice6 14:u_slice7 15:u_slice7 16:- 17:- 18:- 19:-
TILE_SCAN_EXPECT := $(foreach pair,$(TILE_CHAIN_BLOCKS),--expect scan_out[$(word 1,$(subst :, ,$(pair)))]=$(word 2,$(subst :, ,$(pair))))

# chain order views written by the placement stages, where the chains are stitched; the tile's
# view is composed from the top's four chains and each slice instance's two
SLICE_SCAN_VIEW ?= build/nae_slice/scan_chains.txt
TILE_OWN_SCAN_VIEW ?= build/nae_tile/scan_chains.txt
TILE_SCAN_VIEW ?= build/nae_tile/scan_chains_tile.txt
TILE_SCAN_SLICES := u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7

tile-scan-view:
	python3 tb/scan/compose_view.py --top $(TILE_OWN_SCAN_VIEW) --slice $(SLICE_SCAN_VIEW) \
		--instances $(TILE_SCAN_SLICES) --output $(TILE_SCAN_VIEW)

check-scan: check-scan-slice check-scan-tile

check-scan-slice:
	@mkdir -p $(SCAN)/slice
	python3 tb/scan/cell_models.py --netlist $(SLICE_NETLIST) --models $(CELL_MODELS) --output $(SCAN)/slice/cells.sv
	python3 tb/scan/trace_chains.py --netlist $(SLICE_NETLIST) --top nae_slice --models $(SRAM_MODELS) \
		--hold rst_n=1 --output $(SCAN)/slice; echo $$? > $(SCAN)/slice/trace.status
	python3 tb/scan/compare_order.py --order $(SCAN)/slice/chain_order.txt --view $(SLICE_SCAN_VIEW) \
		> $(SCAN)/slice/order.txt 2>&1; echo $$? > $(SCAN)/slice/order.status; tail -n 1 $(SCAN)/slice/order.txt
	iverilog -g2012 -s scan_tb -I $(SCAN)/slice -o $(SCAN)/slice/scan.vvp tb/scan/scan_tb.sv \
		$(SLICE_NETLIST) $(SCAN)/slice/cells.sv $(CELL_MODELS)
	vvp -n $(SCAN)/slice/scan.vvp > $(SCAN)/slice/scan.log
	@grep -v '^unload' $(SCAN)/slice/scan.log | tail -n 8
	@test "$$(cat $(SCAN)/slice/trace.status)" = 0 || { echo "check-scan-slice: FAIL (trace)"; exit 1; }
	@test "$$(cat $(SCAN)/slice/order.status)" = 0 || { echo "check-scan-slice: FAIL (chain order differs from the view)"; exit 1; }
	@grep -q '^SCAN PASS' $(SCAN)/slice/scan.log || { echo "check-scan-slice: FAIL (simulation)"; exit 1; }
	@echo "check-scan-slice: PASS"

check-scan-tile: tile-scan-view scan-masked-flops
	@mkdir -p $(SCAN)/tile
	@test -f $(TILE_NETLIST) || { echo "check-scan-tile: FAIL, $(TILE_NETLIST) does not exist"; exit 1; }
	python3 tb/scan/cell_models.py --netlist $(TILE_NETLIST) --netlist $(SLICE_NETLIST) --models $(CELL_MODELS) \
		--output $(SCAN)/tile/cells.sv
	python3 tb/scan/trace_chains.py --netlist $(TILE_NETLIST) --netlist $(SLICE_NETLIST) --top nae_tile \
		--models $(SRAM_MODELS) --hold rst_n=1 --hold lite_rst_n=1 $(TILE_SCAN_EXPECT) \
		--output $(SCAN)/tile; echo $$? > $(SCAN)/tile/trace.status
	python3 tb/scan/compare_order.py --order $(SCAN)/tile/chain_order.txt --view $(TILE_SCAN_VIEW) \
		> $(SCAN)/tile/order.txt 2>&1; echo $$? > $(SCAN)/tile/order.status; tail -n 1 $(SCAN)/tile/order.txt
ifeq ($(TILE_SCAN_SIMULATOR),icarus)
	iverilog -g2012 -s scan_tb -I $(SCAN)/tile -o $(SCAN)/tile/scan.vvp tb/scan/scan_tb.sv \
		$(TILE_NETLIST) $(SLICE_NETLIST) $(SCAN)/tile/cells.sv $(CELL_MODELS)
	vvp -n $(SCAN)/tile/scan.vvp > $(SCAN)/tile/scan.log
	@grep -v '^unload' $(SCAN)/tile/scan.log | tail -n 24
	@test "$$(cat $(SCAN)/tile/trace.status)" = 0 || { echo "check-scan-tile: FAIL (trace)"; exit 1; }
	@test "$$(cat $(SCAN)/tile/order.status)" = 0 || { echo "check-scan-tile: FAIL (chain order differs from the view)"; exit 1; }
	@grep -q '^SCAN PASS' $(SCAN)/tile/scan.log || { echo "check-scan-tile: FAIL (simulation)"; exit 1; }
else
	python3 tb/scan/rename_instances.py --netlist $(TILE_NETLIST) --output $(SCAN)/tile/nae_tile_renamed.v
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --x-assign unique \
		--x-initial unique --top-module scan_tb -I$(SCAN)/tile -Mdir $(SCAN)/tile/obj -o Vscan_tb \
		tb/scan/scan_tb.sv $(SCAN)/tile/nae_tile_renamed.v $(SLICE_NETLIST) $(SCAN)/tile/cells.sv $(CELL_MODELS) \
		> $(SCAN)/tile/build.log 2>&1 || { tail -n 20 $(SCAN)/tile/build.log; exit 1; }
	$(SCAN)/tile/obj/Vscan_tb +show_unload +verilator+rand+reset+2 +verilator+seed+11 > $(SCAN)/tile/scan_seed11.log
	$(SCAN)/tile/obj/Vscan_tb +show_unload +verilator+rand+reset+2 +verilator+seed+12 > $(SCAN)/tile/scan_seed12.log
	@grep -v '^unload\|^- ' $(SCAN)/tile/scan_seed11.log | tail -n 24
	python3 tb/scan/compare_unload.py --order $(SCAN)/tile/chain_order.txt $(SCAN_ALLOW) \
		$(SCAN)/tile/scan_seed11.log $(SCAN)/tile/scan_seed12.log > $(SCAN)/tile/unload.txt; \
		echo $$? > $(SCAN)/tile/unload.status; cat $(SCAN)/tile/unload.txt
	@test "$$(cat $(SCAN)/tile/trace.status)" = 0 || { echo "check-scan-tile: FAIL (trace)"; exit 1; }
	@test "$$(cat $(SCAN)/tile/order.status)" = 0 || { echo "check-scan-tile: FAIL (chain order differs from the view)"; exit 1; }
	@grep -q '^SCAN PASS' $(SCAN)/tile/scan_seed11.log && grep -q '^SCAN PASS' $(SCAN)/tile/scan_seed12.log \
		|| { echo "check-scan-tile: FAIL (simulation)"; exit 1; }
	@test "$$(cat $(SCAN)/tile/unload.status)" = 0 || { echo "check-scan-tile: FAIL (capture depends on the random start)"; exit 1; }
endif
	@echo "check-scan-tile: PASS"

# the tile harness on a stand-in netlist with eight real slices and four short chains of its own
check-scan-synthetic:
	python3 tb/scan/synthetic_tile.py --output $(SCAN)/synthetic/nae_tile.v --view $(SCAN)/synthetic/scan_chains.txt
	$(MAKE) check-scan-tile TILE_NETLIST=$(SCAN)/synthetic/nae_tile.v SCAN=$(SCAN)/synthetic \
		TILE_OWN_SCAN_VIEW=$(SCAN)/synthetic/scan_chains.txt TILE_SCAN_VIEW=$(SCAN)/synthetic/scan_chains_tile.txt

# two spoiled copies of the slice netlist; each must fail the trace, and the simulation against
# the chain lengths of the intact netlist
check-scan-fault:
	@mkdir -p $(SCAN)/fault
	python3 tb/scan/trace_chains.py --netlist $(SLICE_NETLIST) --top nae_slice --models $(SRAM_MODELS) \
		--hold rst_n=1 --output $(SCAN)/fault/intact > $(SCAN)/fault/intact.txt \
		|| { cat $(SCAN)/fault/intact.txt; echo "check-scan-fault: FAIL, the intact netlist does not pass its trace"; exit 1; }
	python3 tb/scan/cell_models.py --netlist $(SLICE_NETLIST) --models $(CELL_MODELS) --output $(SCAN)/fault/cells.sv
	@status=0; \
	for kind in break swap; do \
		python3 tb/scan/scan_fault.py --netlist $(SLICE_NETLIST) --kind $$kind --output $(SCAN)/fault/$$kind.v; \
		if python3 tb/scan/trace_chains.py --netlist $(SCAN)/fault/$$kind.v --top nae_slice --models $(SRAM_MODELS) \
			--hold rst_n=1 --output $(SCAN)/fault/$$kind > $(SCAN)/fault/$$kind.trace.txt; then \
			echo "$$kind: the trace passed"; status=1; \
		else \
			echo "$$kind: the trace failed as it must:"; grep -v '^ \+[0-9]\|^port' $(SCAN)/fault/$$kind.trace.txt | tail -n 4; \
		fi; \
		iverilog -g2012 -s scan_tb -I $(SCAN)/fault/intact -o $(SCAN)/fault/$$kind.vvp tb/scan/scan_tb.sv \
			$(SCAN)/fault/$$kind.v $(SCAN)/fault/cells.sv $(CELL_MODELS) && \
		vvp -n $(SCAN)/fault/$$kind.vvp > $(SCAN)/fault/$$kind.log; \
		if grep -q '^SCAN PASS' $(SCAN)/fault/$$kind.log; then \
			echo "$$kind: the simulation passed"; status=1; \
		else \
			echo "$$kind: the simulation failed as it must:"; grep -v '^unload' $(SCAN)/fault/$$kind.log | tail -n 5; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "check-scan-fault: PASS (both faults caught)"; else echo "check-scan-fault: FAIL"; fi; \
	exit $$status

# the slice's view with two neighbouring flops of chain 1 exchanged must fail the comparison
# with the intact trace, at exactly those two positions
check-scan-order-fault:
	@mkdir -p $(SCAN)/order_fault
	python3 tb/scan/trace_chains.py --netlist $(SLICE_NETLIST) --top nae_slice --models $(SRAM_MODELS) \
		--hold rst_n=1 --output $(SCAN)/order_fault > $(SCAN)/order_fault/trace.txt \
		|| { cat $(SCAN)/order_fault/trace.txt; echo "check-scan-order-fault: FAIL, the intact netlist does not pass its trace"; exit 1; }
	python3 tb/scan/compare_order.py --order $(SCAN)/order_fault/chain_order.txt --view $(SLICE_SCAN_VIEW) \
		> $(SCAN)/order_fault/intact.txt 2>&1 \
		|| { cat $(SCAN)/order_fault/intact.txt; echo "check-scan-order-fault: FAIL, the intact view differs"; exit 1; }
	awk '$$1 == 1 && $$2 == 650 { held = $$3; next } $$1 == 1 && $$2 == 651 { print 1, 650, $$3; print 1, 651, held; next } { print }' \
		$(SLICE_SCAN_VIEW) > $(SCAN)/order_fault/swapped.txt
	@! cmp -s $(SLICE_SCAN_VIEW) $(SCAN)/order_fault/swapped.txt \
		|| { echo "check-scan-order-fault: FAIL, positions 650 and 651 of chain 1 were not found"; exit 1; }
	@if python3 tb/scan/compare_order.py --order $(SCAN)/order_fault/chain_order.txt --view $(SCAN)/order_fault/swapped.txt \
		> $(SCAN)/order_fault/swapped.log 2>&1; then \
		echo "check-scan-order-fault: FAIL, the swapped view passed"; exit 1; \
	fi
	@grep '^ *1 \|^chain order' $(SCAN)/order_fault/swapped.log
	@grep -q '^ *1 \+[0-9]\+ \+[0-9]\+ \+2  position 650: ' $(SCAN)/order_fault/swapped.log \
		|| { echo "check-scan-order-fault: FAIL, the swap was not found at positions 650 and 651 of chain 1"; exit 1; }
	@echo "check-scan-order-fault: PASS (the swapped pair was caught)"

# flops that capture an unknown value in test mode, for the pattern generator to mask
# scan_mode holds the SRAMs off, so every flop whose D input an SRAM output reaches through logic is
# listed, and every flop behind a clock gate whose enable it reaches
scan-masked-flops:
	python3 tb/scan/masked_flops.py --netlist $(TILE_NETLIST) --netlist $(SLICE_NETLIST) --top nae_tile \
		--models $(SRAM_MODELS) --pattern '$(SCAN_RANDOM_CAPTURE)' --output $(SCAN)/masked_flops.txt

# four-state reset simulation of the RTL in Icarus, every flop and SRAM word starting unknown
RESET := $(SIM_CHECKS)/reset
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
RESET_TILE_RTL = $(call design_files,designs/nae_tile.json)
RESET_SLICE_RTL = $(call design_files,designs/nae_slice.json)

check-reset-x:
	@mkdir -p $(RESET)
	iverilog -g2012 -s tile_reset_x_tb -o $(RESET)/tile.vvp tb/reset/tile_reset_x_tb.sv $(RESET_TILE_RTL) $(CELL_MODELS) \
		2> $(RESET)/tile_build.log || { cat $(RESET)/tile_build.log; exit 1; }
	vvp -n $(RESET)/tile.vvp > $(RESET)/tile.log
	iverilog -g2012 -s slice_reset_x_tb -o $(RESET)/slice.vvp tb/reset/slice_reset_x_tb.sv $(RESET_SLICE_RTL) $(CELL_MODELS) \
		2> $(RESET)/slice_build.log || { cat $(RESET)/slice_build.log; exit 1; }
	vvp -n $(RESET)/slice.vvp > $(RESET)/slice.log
	@grep -v 'finish called' $(RESET)/tile.log; grep -v 'finish called' $(RESET)/slice.log
	@grep -q '^RESET X PASS' $(RESET)/tile.log || { echo "check-reset-x: FAIL (tile)"; exit 1; }
	@grep -q '^RESET X PASS' $(RESET)/slice.log || { echo "check-reset-x: FAIL (slice)"; exit 1; }
	@echo "check-reset-x: PASS"

# the same run on a copy of the RTL whose lite slave leaves arready out of its reset
check-reset-x-fault:
	@mkdir -p $(RESET)/fault
	sed '/^      arready <= 1.b0;$$/d' rtl/nae_lite_slave.sv > $(RESET)/fault/nae_lite_slave.sv
	@! cmp -s rtl/nae_lite_slave.sv $(RESET)/fault/nae_lite_slave.sv \
		|| { echo "check-reset-x-fault: FAIL, the reset of arready was not found"; exit 1; }
	iverilog -g2012 -s tile_reset_x_tb -o $(RESET)/fault/tile.vvp tb/reset/tile_reset_x_tb.sv \
		$(subst rtl/nae_lite_slave.sv,$(RESET)/fault/nae_lite_slave.sv,$(RESET_TILE_RTL)) $(CELL_MODELS) \
		2> $(RESET)/fault/build.log || { cat $(RESET)/fault/build.log; exit 1; }
	vvp -n $(RESET)/fault/tile.vvp > $(RESET)/fault/tile.log
	@grep -v 'finish called' $(RESET)/fault/tile.log
	@grep -q '^RESET X FAIL' $(RESET)/fault/tile.log && grep -q '^s_axil_arready *-1' $(RESET)/fault/tile.log \
		|| { echo "check-reset-x-fault: FAIL, the missing reset was not caught"; exit 1; }
	@echo "check-reset-x-fault: PASS (s_axil_arready unknown after reset)"
