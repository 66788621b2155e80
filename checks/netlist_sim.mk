# The cell models and the model list come from the scan simulation.
ifeq ($(filter checks/scan.mk,$(MAKEFILE_LIST)),)
include checks/scan.mk
endif

NETLIST_SIM_DIR ?= build/netlist_sim
NETLIST_SIM_RESULTS ?= build/flow/results/ihp-sg13g2/pager_chip/base
NETLIST_SIM_NETLIST = $(if $(NETLIST),$(NETLIST),$(NETLIST_SIM_RESULTS)/6_final.v)
NETLIST_SIM_TIMEOUT ?= 600
NETLIST_SIM_KIT_1P := $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETLIST_SIM_SRAM_1P ?= $(NETLIST_SIM_KIT_1P)
NETLIST_SIM_MODELS = $(filter-out $(NETLIST_SIM_KIT_1P),$(SCAN_MODELS)) $(NETLIST_SIM_SRAM_1P)
NETLIST_SIM_HOSTS := tb/pager_tb_pkg.sv tb/jtag_host.sv tb/spi_host.sv

# The two-state build takes -Wno-ASSIGNIN because the netlist's input ports drive the pad models' inout pins.
NETLIST_SIM_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN \
    --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique -j 4

TAP_SIM_RUN ?= tap
TAP_SIM_SEEDS ?= 1 2
TAP_SIM_STATES ?= two four
TAP_RUN_DIR = $(NETLIST_SIM_DIR)/$(TAP_SIM_RUN)
TAP_BENCH := tests/netlist/tap_netlist_tb.sv

MBIST_SIM_RUN ?= mbist
MBIST_SIM_SEEDS ?= 1 2
MBIST_RUN_DIR = $(NETLIST_SIM_DIR)/$(MBIST_SIM_RUN)
MBIST_BENCH := tests/netlist/mbist_netlist_tb.sv

.PHONY: tap-sim tap-sim-selftest mbist-sim mbist-sim-selftest

# TAP AND BOUNDARY SCAN
# The expected IDCODE is read from the specification's instruction table unless TAP_IDCODE is given.
# The netlist is copied first, since the flow may rewrite its results during the run.
tap-sim: $(SCAN_CELL_MODELS) $(TAP_BENCH) $(NETLIST_SIM_HOSTS) tests/scan/clock_gate_cells.v
	@test -f $(NETLIST_SIM_NETLIST) || { echo "tap-sim: FAIL, no netlist $(NETLIST_SIM_NETLIST)"; exit 1; }
	@rm -rf $(TAP_RUN_DIR) && mkdir -p $(TAP_RUN_DIR)
	@cp $(NETLIST_SIM_NETLIST) $(TAP_RUN_DIR)/pager_chip.v
	@idcode=$(if $(TAP_IDCODE),$(TAP_IDCODE),$$(sed -n "s/^IDCODE  *0001  *32'h\([0-9A-Fa-f]\{8\}\) .*/\1/p" doc/specification.rst)); \
	test -n "$$idcode" || { echo "tap-sim: FAIL, no IDCODE in the specification's instruction table"; exit 1; }; \
	echo "tap-sim: $(NETLIST_SIM_NETLIST) (sha256 $$(sha256sum $(TAP_RUN_DIR)/pager_chip.v | cut -c1-16)), IDCODE $$idcode"; \
	failed=0; \
	\
	if [ -n "$(filter two,$(TAP_SIM_STATES))" ]; then \
	start=$$(date +%s); \
	$(NETLIST_SIM_VERILATOR) --top-module tap_netlist_tb -Mdir $(TAP_RUN_DIR)/two_state -o tap_netlist_tb \
	    $(NETLIST_SIM_MODELS) $(TAP_RUN_DIR)/pager_chip.v $(NETLIST_SIM_HOSTS) $(TAP_BENCH) \
	    > $(TAP_RUN_DIR)/two_state_build.log 2>&1 \
	    || { tail -20 $(TAP_RUN_DIR)/two_state_build.log; echo "tap-sim: FAIL, two-state build"; exit 1; }; \
	echo "tap-sim: two-state build $$(( $$(date +%s) - start )) s"; \
	for seed in $(TAP_SIM_SEEDS); do \
	    start=$$(date +%s); \
	    log=$(TAP_RUN_DIR)/two_state_seed$$seed.log; \
	    status=0; \
	    timeout $(NETLIST_SIM_TIMEOUT) $(TAP_RUN_DIR)/two_state/tap_netlist_tb +idcode=$$idcode \
	        +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1 || status=$$?; \
	    grep -E 'ERROR|^FIGURE|TAP NETLIST' $$log | head -40 | sed "s|^|two-state seed $$seed: |" || true; \
	    echo "two-state seed $$seed: exit $$status, $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ] || ! grep -q '^TAP NETLIST PASS' $$log; then failed=1; fi; \
	done; \
	fi; \
	\
	if [ -n "$(filter four,$(TAP_SIM_STATES))" ]; then \
	start=$$(date +%s); \
	log=$(TAP_RUN_DIR)/four_state.log; \
	iverilog -g2012 -DFUNCTIONAL -s tap_netlist_tb -o $(TAP_RUN_DIR)/four_state.vvp \
	    $(NETLIST_SIM_MODELS) $(TAP_RUN_DIR)/pager_chip.v $(NETLIST_SIM_HOSTS) $(TAP_BENCH) \
	    > $(TAP_RUN_DIR)/four_state_build.log 2>&1 \
	    || { tail -20 $(TAP_RUN_DIR)/four_state_build.log; echo "tap-sim: FAIL, four-state build"; exit 1; }; \
	status=0; \
	timeout $(NETLIST_SIM_TIMEOUT) vvp -n $(TAP_RUN_DIR)/four_state.vvp +idcode=$$idcode > $$log 2>&1 || status=$$?; \
	grep -E 'ERROR|^FIGURE|TAP NETLIST' $$log | head -40 | sed "s|^|four-state: |" || true; \
	echo "four-state: exit $$status, $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^TAP NETLIST PASS' $$log; then failed=1; fi; \
	fi; \
	\
	if [ $$failed -ne 0 ] || [ -z "$(filter two,$(TAP_SIM_STATES))$(filter four,$(TAP_SIM_STATES))" ]; then \
	    echo "tap-sim: FAIL, $(NETLIST_SIM_NETLIST)"; exit 1; \
	fi; \
	echo "tap-sim: PASS, $(NETLIST_SIM_NETLIST)"

# MBIST
# Two-state only. At the four-state speed of the TAP run, 2 to 3 us of bench time a second, the 613 us
# of this bench would add four to five minutes.
mbist-sim: $(SCAN_CELL_MODELS) $(MBIST_BENCH) $(NETLIST_SIM_HOSTS) tests/scan/clock_gate_cells.v
	@test -f $(NETLIST_SIM_NETLIST) || { echo "mbist-sim: FAIL, no netlist $(NETLIST_SIM_NETLIST)"; exit 1; }
	@test -f $(NETLIST_SIM_SRAM_1P) || { echo "mbist-sim: FAIL, no SRAM model $(NETLIST_SIM_SRAM_1P)"; exit 1; }
	@rm -rf $(MBIST_RUN_DIR) && mkdir -p $(MBIST_RUN_DIR)
	@cp $(NETLIST_SIM_NETLIST) $(MBIST_RUN_DIR)/pager_chip.v
	@echo "mbist-sim: $(NETLIST_SIM_NETLIST) (sha256 $$(sha256sum $(MBIST_RUN_DIR)/pager_chip.v | cut -c1-16)), single-port core $(NETLIST_SIM_SRAM_1P)"; \
	failed=0; \
	start=$$(date +%s); \
	$(NETLIST_SIM_VERILATOR) --top-module mbist_netlist_tb -Mdir $(MBIST_RUN_DIR)/two_state -o mbist_netlist_tb \
	    $(NETLIST_SIM_MODELS) $(MBIST_RUN_DIR)/pager_chip.v $(NETLIST_SIM_HOSTS) $(MBIST_BENCH) \
	    > $(MBIST_RUN_DIR)/two_state_build.log 2>&1 \
	    || { tail -20 $(MBIST_RUN_DIR)/two_state_build.log; echo "mbist-sim: FAIL, two-state build"; exit 1; }; \
	echo "mbist-sim: two-state build $$(( $$(date +%s) - start )) s"; \
	for seed in $(MBIST_SIM_SEEDS); do \
	    start=$$(date +%s); \
	    log=$(MBIST_RUN_DIR)/two_state_seed$$seed.log; \
	    status=0; \
	    timeout $(NETLIST_SIM_TIMEOUT) $(MBIST_RUN_DIR)/two_state/mbist_netlist_tb \
	        +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1 || status=$$?; \
	    grep -E 'ERROR|MBIST status|BIST_EN raised|^FIGURE|MBIST NETLIST' $$log | head -60 | sed "s|^|seed $$seed: |" || true; \
	    echo "seed $$seed: exit $$status, $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ] || ! grep -q '^MBIST NETLIST PASS' $$log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ] || [ -z "$(MBIST_SIM_SEEDS)" ]; then echo "mbist-sim: FAIL, $(NETLIST_SIM_NETLIST)"; exit 1; fi; \
	echo "mbist-sim: PASS, $(NETLIST_SIM_NETLIST)"

# SELF-TESTS
# TAP: the four-state run must catch an IDCODE other than the specification's, and the two-state run
# must catch two boundary-scan cells whose D pins are exchanged (spi_sck and spi_cs_n).
TAP_SELFTEST_DIR := $(NETLIST_SIM_DIR)/tap_selftest
TAP_SELFTEST_IDCODE := 15048001
TAP_SELFTEST_CELLS := core.u_boundary_scan.shift_register[11] core.u_boundary_scan.shift_register[10]

tap-sim-selftest: $(SCAN_CELL_MODELS) checks/swap_pins.py
	@test -f $(NETLIST_SIM_NETLIST) || { echo "tap-sim-selftest: FAIL, no netlist $(NETLIST_SIM_NETLIST)"; exit 1; }
	rm -rf $(TAP_SELFTEST_DIR) && mkdir -p $(TAP_SELFTEST_DIR)
	cp $(NETLIST_SIM_NETLIST) $(TAP_SELFTEST_DIR)/pager_chip.v
	python3 checks/swap_pins.py $(TAP_SELFTEST_DIR)/pager_chip.v $(TAP_SELFTEST_DIR)/swapped.v D $(TAP_SELFTEST_CELLS)

	if $(MAKE) --no-print-directory -f checks/netlist_sim.mk tap-sim NETLIST=$(TAP_SELFTEST_DIR)/pager_chip.v \
	        TAP_SIM_RUN=tap_selftest/idcode_run TAP_SIM_STATES=four TAP_IDCODE=$(TAP_SELFTEST_IDCODE) \
	        > $(TAP_SELFTEST_DIR)/idcode.log 2>&1; then \
	    cat $(TAP_SELFTEST_DIR)/idcode.log; echo "tap-sim-selftest: FAIL, a wrong IDCODE passed"; exit 1; \
	fi
	grep -E 'ERROR|tap-sim:' $(TAP_SELFTEST_DIR)/idcode.log | head -10 || true
	grep -q "ERROR .*IDCODE: 0*[0-9a-f]*, expected 0*$(TAP_SELFTEST_IDCODE)" $(TAP_SELFTEST_DIR)/idcode_run/four_state.log \
	    || { echo "tap-sim-selftest: FAIL, the wrong IDCODE was not the reason"; exit 1; }

	if $(MAKE) --no-print-directory -f checks/netlist_sim.mk tap-sim NETLIST=$(TAP_SELFTEST_DIR)/swapped.v \
	        TAP_SIM_RUN=tap_selftest/swapped_run TAP_SIM_STATES=two TAP_SIM_SEEDS=1 \
	        > $(TAP_SELFTEST_DIR)/swapped.log 2>&1; then \
	    cat $(TAP_SELFTEST_DIR)/swapped.log; echo "tap-sim-selftest: FAIL, the swapped boundary-scan cells passed"; exit 1; \
	fi
	grep -E 'ERROR|tap-sim:' $(TAP_SELFTEST_DIR)/swapped.log | head -10 || true
	grep -q 'ERROR .*boundary cell 1[01] (spi_' $(TAP_SELFTEST_DIR)/swapped_run/two_state_seed1.log \
	    || { echo "tap-sim-selftest: FAIL, the swapped cells were not the reason"; exit 1; }
	@echo "tap-sim-selftest: PASS, the wrong IDCODE and the swapped boundary-scan cells were caught"

# MBIST: a copy of the kit's single-port core model whose hop pattern RAM (the only 16-bit one)
# reads bit 9 of word 300 as 0. The run must end with done and the fail bit.
MBIST_SELFTEST_DIR := $(NETLIST_SIM_DIR)/mbist_selftest
MBIST_SELFTEST_MODEL := $(MBIST_SELFTEST_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

mbist-sim-selftest: $(SCAN_CELL_MODELS)
	@test -f $(NETLIST_SIM_NETLIST) || { echo "mbist-sim-selftest: FAIL, no netlist $(NETLIST_SIM_NETLIST)"; exit 1; }
	rm -rf $(MBIST_SELFTEST_DIR) && mkdir -p $(MBIST_SELFTEST_DIR)
	sed 's/^\( *\)dr_r<=memory\[ADDR_MUX\];/\1dr_r<=(P_DATA_WIDTH == 16 \&\& ADDR_MUX == 300) ? (memory[ADDR_MUX] \& ~16'"'"'h0200) : memory[ADDR_MUX];/' \
	    $(NETLIST_SIM_KIT_1P) > $(MBIST_SELFTEST_MODEL)
	test "$$(grep -c 'ADDR_MUX == 300' $(MBIST_SELFTEST_MODEL))" = 1 \
	    || { echo "mbist-sim-selftest: FAIL, the stuck bit was not put into the model copy"; exit 1; }

	if $(MAKE) --no-print-directory -f checks/netlist_sim.mk mbist-sim NETLIST=$(NETLIST_SIM_NETLIST) \
	        MBIST_SIM_RUN=mbist_selftest/run MBIST_SIM_SEEDS=1 NETLIST_SIM_SRAM_1P=$(MBIST_SELFTEST_MODEL) \
	        > $(MBIST_SELFTEST_DIR)/run.log 2>&1; then \
	    cat $(MBIST_SELFTEST_DIR)/run.log; echo "mbist-sim-selftest: FAIL, the stuck bit passed"; exit 1; \
	fi
	grep -E 'ERROR|MBIST status|mbist-sim:' $(MBIST_SELFTEST_DIR)/run.log | head -10 || true
	grep -q 'ERROR the MBIST status reports fail' $(MBIST_SELFTEST_DIR)/run/two_state_seed1.log \
	    || { echo "mbist-sim-selftest: FAIL, the run did not report fail"; exit 1; }
	grep -qE 'MBIST status [01]{5}11[01] ' $(MBIST_SELFTEST_DIR)/run/two_state_seed1.log \
	    || { echo "mbist-sim-selftest: FAIL, the run did not end with done"; exit 1; }
	@echo "mbist-sim-selftest: PASS, the stuck bit made the run end with done and fail"
