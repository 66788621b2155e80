SCAN_SIM_DIR ?= build/scan_sim
SCAN_SIM_RUN ?= run
SCAN_SIM_SEEDS ?= 1 2
SCAN_SIM_STATES ?= two four
SCAN_FLOW_RESULTS ?= build/flow/results/ihp-sg13g2/pager_chip/base
SCAN_NETLIST = $(if $(NETLIST),$(NETLIST),$(SCAN_FLOW_RESULTS)/6_final.v)
# The chain lengths that the RTL gives, from scan_in to scan_out.
SCAN_CHAIN_LENGTHS ?= 163,3116,3163
SCAN_RUN_DIR = $(SCAN_SIM_DIR)/$(SCAN_SIM_RUN)

SCAN_KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SRAM_MODELS := $(SCAN_KIT_REF)/sg13g2_sram/verilog
SCAN_CELL_MODELS ?= build/scan_sim/cells/sg13g2_stdcell.v
SCAN_MODELS := $(SCAN_CELL_MODELS) tests/scan/clock_gate_cells.v $(SCAN_KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
    $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SCAN_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SCAN_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_TIMEOUT ?= 1800

.PHONY: scan-sim scan-sim-selftest

# CELL MODELS
# Built from the Liberty functions; the clock gates have no function there and come from tests/scan.
$(SCAN_CELL_MODELS):
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(SCAN_KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    write_verilog -noattr $@"

# CHAINS
# The static trace, the two-state run from random starts and the four-state run from X all have to pass.
# Every step runs even after a failure, so that the logs tell which link is broken.
# The two-state build takes -Wno-ASSIGNIN because the netlist's input ports drive the pad models' inout pins.
scan-sim: $(SCAN_CELL_MODELS) $(SCAN_BENCH) tests/scan/clock_gate_cells.v checks/scan_chains.py checks/scan_trace.py \
    checks/scan_netlist.py
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_RUN_DIR) && mkdir -p $(SCAN_RUN_DIR)
	@failed=0; \
	\
	python3 checks/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_RUN_DIR)/lengths.args \
	    --chains $(SCAN_RUN_DIR)/chains.txt --expect $(SCAN_CHAIN_LENGTHS) > $(SCAN_RUN_DIR)/trace.log 2>&1 || failed=1; \
	cat $(SCAN_RUN_DIR)/trace.log; \
	test -s $(SCAN_RUN_DIR)/lengths.args || { echo "scan-sim: FAIL, no chain lengths"; exit 1; }; \
	\
	if [ -n "$(filter two,$(SCAN_SIM_STATES))" ]; then \
	start=$$(date +%s); \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN \
	    --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 \
	    --top-module scan_shift_tb -Mdir $(SCAN_RUN_DIR)/two_state -o scan_shift_tb \
	    $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) > $(SCAN_RUN_DIR)/two_state_build.log 2>&1 \
	    || { tail -20 $(SCAN_RUN_DIR)/two_state_build.log; echo "scan-sim: FAIL, two-state build"; exit 1; }; \
	echo "scan-sim: two-state build $$(( $$(date +%s) - start )) s"; \
	for seed in $(SCAN_SIM_SEEDS); do \
	    start=$$(date +%s); \
	    log=$(SCAN_RUN_DIR)/two_state_seed$$seed.log; \
	    status=0; \
	    timeout $(SCAN_TIMEOUT) $(SCAN_RUN_DIR)/two_state/scan_shift_tb $$(cat $(SCAN_RUN_DIR)/lengths.args) \
	        +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1 || status=$$?; \
	    grep -E '^chain|SCAN SHIFT' $$log | sed "s|^|two-state seed $$seed: |" || true; \
	    echo "two-state seed $$seed: exit $$status, $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $$log; then failed=1; fi; \
	done; \
	fi; \
	\
	if [ -n "$(filter four,$(SCAN_SIM_STATES))" ]; then \
	start=$$(date +%s); \
	log=$(SCAN_RUN_DIR)/four_state.log; \
	iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $(SCAN_RUN_DIR)/four_state.vvp \
	    $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) > $(SCAN_RUN_DIR)/four_state_build.log 2>&1 \
	    || { tail -20 $(SCAN_RUN_DIR)/four_state_build.log; echo "scan-sim: FAIL, four-state build"; exit 1; }; \
	status=0; \
	timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_RUN_DIR)/four_state.vvp $$(cat $(SCAN_RUN_DIR)/lengths.args) > $$log 2>&1 \
	    || status=$$?; \
	grep -E '^chain|SCAN SHIFT' $$log | sed "s|^|four-state: |" || true; \
	echo "four-state: exit $$status, $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $$log; then failed=1; fi; \
	fi; \
	\
	if [ $$failed -ne 0 ] || [ -z "$(filter two,$(SCAN_SIM_STATES))$(filter four,$(SCAN_SIM_STATES))" ]; then \
	    echo "scan-sim: FAIL, $(SCAN_NETLIST)"; exit 1; \
	fi; \
	echo "scan-sim: PASS, $(SCAN_NETLIST)"

# SELF-TEST
# The synthesized netlist shifts as it is, and a copy with the data inputs of two registers of chain 1
# exchanged cuts that chain. The good netlist must pass the trace and the two-state run; the broken one
# must fail the trace and both runs.
SCAN_SELFTEST_DIR := $(SCAN_SIM_DIR)/selftest
SCAN_SELFTEST_SOURCE = $(if $(NETLIST),$(NETLIST),build/synth/pager_chip.v)

scan-sim-selftest: $(SCAN_CELL_MODELS) tests/cases/scan_bad/swap_links.py
	mkdir -p $(SCAN_SELFTEST_DIR)/good
	cp $(SCAN_SELFTEST_SOURCE) $(SCAN_SELFTEST_DIR)/good/pager_chip.v
	python3 tests/cases/scan_bad/swap_links.py $(SCAN_SELFTEST_SOURCE) $(SCAN_SELFTEST_DIR)/broken/pager_chip.v \
	    --chain 1 --first 100 --second 200

	$(MAKE) --no-print-directory -f checks/scan.mk scan-sim SCAN_SIM_DIR=$(SCAN_SELFTEST_DIR) SCAN_SIM_RUN=good_run \
	    NETLIST=$(SCAN_SELFTEST_DIR)/good/pager_chip.v SCAN_CHAIN_LENGTHS=$(SCAN_CHAIN_LENGTHS) \
	    SCAN_SIM_SEEDS=1 SCAN_SIM_STATES=two 2>&1 | tee $(SCAN_SELFTEST_DIR)/good.log || true
	grep -q '^scan-sim: PASS' $(SCAN_SELFTEST_DIR)/good.log \
	    || { echo "scan-sim-selftest: FAIL, the good netlist does not shift"; exit 1; }

	if $(MAKE) --no-print-directory -f checks/scan.mk scan-sim SCAN_SIM_DIR=$(SCAN_SELFTEST_DIR) SCAN_SIM_RUN=broken_run \
	        NETLIST=$(SCAN_SELFTEST_DIR)/broken/pager_chip.v SCAN_CHAIN_LENGTHS=$(SCAN_CHAIN_LENGTHS) \
	        SCAN_SIM_SEEDS=1; then \
	    echo "scan-sim-selftest: FAIL, the broken chain passed"; exit 1; \
	fi
	grep -q '^scan_chains: .*in no chain' $(SCAN_SELFTEST_DIR)/broken_run/trace.log \
	    || { echo "scan-sim-selftest: FAIL, the trace missed the broken link"; exit 1; }
	grep -q '^chain 1: .* mismatches' $(SCAN_SELFTEST_DIR)/broken_run/two_state_seed1.log \
	    || { echo "scan-sim-selftest: FAIL, the two-state run missed the broken chain"; exit 1; }
	grep -q '^chain 1: .* mismatches' $(SCAN_SELFTEST_DIR)/broken_run/four_state.log \
	    || { echo "scan-sim-selftest: FAIL, the four-state run missed the broken chain"; exit 1; }
	@echo "scan-sim-selftest: PASS, the broken chain was caught by the trace and by both runs"
