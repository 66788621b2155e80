include pad/bondpad_views.mk

# The cell and memory models come from the scan simulation.
ifeq ($(filter checks/scan.mk,$(MAKEFILE_LIST)),)
include checks/scan.mk
endif

GATE_CHECK_DIR ?= build/gate_check
GATE_CHECK_NETLIST ?= build/flow/results/ihp-sg13g2/pager_chip/base/6_final.v
# The MBIST run is there because the MBIST controller's gate opens only for a run.
GATE_CHECK_TESTS ?= resets workload mbist_host
GATE_CHECK_SEED ?= 1
GATE_CHECK_TIMEOUT ?= 600
GATE_CHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATE_CHECK_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
GATE_CHECK_MONITOR := tests/gates/clock_gate_monitor.sv tests/gates/reset_release_monitor.sv tests/gates/gate_monitor.sv
GATE_CHECK_MODELS = $(SCAN_MODELS) $(BOND_PAD_MODEL)

# The bench's main initial block becomes one large coroutine, which took 6 minutes to compile at the
# default -Os and under one at -O0. The runs are about twice as slow at -O0 and last seconds.
# The two-state build takes -Wno-ASSIGNIN because the netlist's input ports drive the pad models' inout pins.
GATE_CHECK_OPT ?= -O0
GATE_CHECK_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN \
    --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 -MAKEFLAGS OPT_FAST=$(GATE_CHECK_OPT) \
    --top-module pager_chip_tb

.PHONY: gate-check gate-check-rtl gate-check-netlist gate-check-selftest

# RTL AND ROUTED NETLIST
# The sign-off bench runs unchanged, with the gate monitor bound into it. Both runs go on after a
# failure, and the RTL run must have seen the netlist's gates.
gate-check:
	@status=0; \
	$(MAKE) --no-print-directory -f checks/gate_check.mk gate-check-rtl GATE_CHECK_DIR=$(GATE_CHECK_DIR) \
	    GATE_CHECK_TESTS="$(GATE_CHECK_TESTS)" GATE_CHECK_SEED=$(GATE_CHECK_SEED) || status=1; \
	$(MAKE) --no-print-directory -f checks/gate_check.mk gate-check-netlist GATE_CHECK_DIR=$(GATE_CHECK_DIR) \
	    GATE_CHECK_NETLIST=$(GATE_CHECK_NETLIST) GATE_CHECK_TESTS="$(GATE_CHECK_TESTS)" \
	    GATE_CHECK_SEED=$(GATE_CHECK_SEED) || status=1; \
	python3 checks/gate_check.py compare $(GATE_CHECK_DIR)/rtl/gates.txt $(GATE_CHECK_DIR)/netlist/gates.txt \
	    || status=1; \
	if [ $$status -ne 0 ]; then echo "gate-check: FAIL"; exit 1; fi; \
	echo "gate-check: PASS, RTL and $(GATE_CHECK_NETLIST), runs $(GATE_CHECK_TESTS)"

gate-check-rtl: GATE_CHECK_KIND := rtl
gate-check-netlist: GATE_CHECK_KIND := netlist

# One build, then one bench run for each test. The netlist is copied first, since the flow may
# rewrite its results during the run.
gate-check-rtl gate-check-netlist: $(SCAN_CELL_MODELS) $(GATE_CHECK_MONITOR) checks/gate_check.py
	@run=$(GATE_CHECK_DIR)/$(GATE_CHECK_KIND); \
	rm -rf $$run && mkdir -p $$run; \
	if [ $(GATE_CHECK_KIND) = netlist ]; then \
	    test -f $(GATE_CHECK_NETLIST) || { echo "gate-check-netlist: FAIL, no netlist $(GATE_CHECK_NETLIST)"; exit 1; }; \
	    cp $(GATE_CHECK_NETLIST) $$run/pager_chip.v; \
	    design="$$run/pager_chip.v"; \
	    defines="-DGATE_CHECK_NETLIST"; \
	    netlist="--netlist $$run/pager_chip.v"; \
	    echo "gate-check-netlist: $(GATE_CHECK_NETLIST) (sha256 $$(sha256sum $$run/pager_chip.v | cut -c1-16))"; \
	else \
	    design="$(GATE_CHECK_RTL)"; \
	    defines=""; \
	    netlist=""; \
	    echo "gate-check-rtl: $$(echo $$design | wc -w) files from $$(dirname $$(echo $$design | cut -d' ' -f1))"; \
	fi; \
	for file in $$design $(GATE_CHECK_MODELS) $(GATE_CHECK_BENCH); do \
	    test -f $$file || { echo "gate-check-$(GATE_CHECK_KIND): FAIL, no file $$file"; exit 1; }; \
	done; \
	\
	start=$$(date +%s); \
	$(GATE_CHECK_VERILATOR) $$defines -Mdir $$run/build -o pager_chip_tb \
	    $(GATE_CHECK_MODELS) $$design $(GATE_CHECK_BENCH) $(GATE_CHECK_MONITOR) > $$run/build.log 2>&1 \
	    || { tail -20 $$run/build.log; echo "gate-check-$(GATE_CHECK_KIND): FAIL, build"; exit 1; }; \
	echo "gate-check-$(GATE_CHECK_KIND): build $$(( $$(date +%s) - start )) s"; \
	\
	failed=0; \
	for test in $(GATE_CHECK_TESTS); do \
	    start=$$(date +%s); \
	    log=$$run/$$test.log; \
	    status=0; \
	    timeout $(GATE_CHECK_TIMEOUT) $$run/build/pager_chip_tb +test=$$test \
	        +verilator+rand+reset+2 +verilator+seed+$(GATE_CHECK_SEED) > $$log 2>&1 || status=$$?; \
	    echo "gate-check-$(GATE_CHECK_KIND): run $$test, seed $(GATE_CHECK_SEED), exit $$status, $$(( $$(date +%s) - start )) s"; \
	    grep -E '^gate_check: error' $$log | head -10 || true; \
	    python3 checks/gate_check.py judge $$log --label "$(GATE_CHECK_KIND) $$test" --status $$status $$netlist \
	        --gates-out $$run/gates_$$test.txt || failed=1; \
	    cp $$run/gates_$$test.txt $$run/gates.txt || failed=1; \
	done; \
	python3 checks/gate_check.py cover $(foreach test,$(GATE_CHECK_TESTS),$$run/gates_$(test).txt) || failed=1; \
	if [ $$failed -ne 0 ] || [ -z "$(strip $(GATE_CHECK_TESTS))" ]; then echo "gate-check-$(GATE_CHECK_KIND): FAIL"; exit 1; fi; \
	echo "gate-check-$(GATE_CHECK_KIND): PASS"

# SELF-TEST
# Copies of the design with one fault each, which must each fail the check with their own message:
#   reset_rtl            the clk synchronizer's test_mode input inverted, so its multiplexer select is (RTL)
#   scan_enable_rtl      the peak search clock gate's scan enable inverted (RTL)
#   reset_netlist        the clk synchronizer multiplexer's select pin tied high (netlist)
#   scan_enable_netlist  the peak search clock gate cell's SCE pin tied high (netlist)
# and the cover step must fail gate lists in which one gate never opens, or is closed for one edge in 3,000.
# With test_mode and scan_en low a pin tied high acts as the inverted pin.
GATE_SELFTEST_DIR := $(GATE_CHECK_DIR)/selftest
GATE_SELFTEST_TEST ?= resets
GATE_SELFTEST_RELEASE := ^gate_check: error release core[.]u_clk_reset_sync rst_n rose at [0-9.]* ns, released at [0-9.]* ns, before the first clk edge
GATE_SELFTEST_OPEN := ^gate_check: error gate [^ ]*u_peak_search[.]u_clock_gate[.]icg[^ ]*: gated clock rose at [0-9.]* ns with the enable and the scan enable low

gate-check-selftest: $(SCAN_CELL_MODELS)
	@test -f $(GATE_CHECK_NETLIST) || { echo "gate-check-selftest: FAIL, no netlist $(GATE_CHECK_NETLIST)"; exit 1; }
	rm -rf $(GATE_SELFTEST_DIR) && mkdir -p $(foreach mutant,reset_rtl scan_enable_rtl reset_netlist scan_enable_netlist,\
	    $(GATE_SELFTEST_DIR)/$(mutant)/source)

# MUTANT COPIES
	cp $(GATE_CHECK_RTL) $(GATE_SELFTEST_DIR)/reset_rtl/source/
	cp $(GATE_CHECK_RTL) $(GATE_SELFTEST_DIR)/scan_enable_rtl/source/
	sed -i '/reset_sync u_clk_reset_sync (/,/);/ s/\.test_mode *(test_mode)/.test_mode(!test_mode)/' \
	    $(GATE_SELFTEST_DIR)/reset_rtl/source/pager_core.sv
	sed -i '/clock_gate u_clock_gate (/,/);/ s/\.scan_enable(scan_enable)/.scan_enable(!scan_enable)/' \
	    $(GATE_SELFTEST_DIR)/scan_enable_rtl/source/peak_search.sv
	sed '/\\core\.u_clk_reset_sync\.bypass_mux /,/;/ s/\.S([^)]*)/.S(1'"'"'b1)/' \
	    $(GATE_CHECK_NETLIST) > $(GATE_SELFTEST_DIR)/reset_netlist/source/pager_chip.v
	sed '/\\core\.u_peak_search\.u_clock_gate\.icg /,/;/ s/\.SCE([^)]*)/.SCE(1'"'"'b1)/' \
	    $(GATE_CHECK_NETLIST) > $(GATE_SELFTEST_DIR)/scan_enable_netlist/source/pager_chip.v
	@for pair in "pager_core.sv reset_rtl/source/pager_core.sv" "peak_search.sv scan_enable_rtl/source/peak_search.sv"; do \
	    set -- $$pair; \
	    changed=$$(diff $(dir $(firstword $(GATE_CHECK_RTL)))$$1 $(GATE_SELFTEST_DIR)/$$2 | grep -c '^>') || true; \
	    test "$$changed" = 1 || { echo "gate-check-selftest: FAIL, $$changed lines changed in $$2"; exit 1; }; \
	done; \
	for pair in "reset_netlist .S(1'b1)" "scan_enable_netlist .SCE(1'b1)"; do \
	    set -- $$pair; \
	    changed=$$(diff $(GATE_CHECK_NETLIST) $(GATE_SELFTEST_DIR)/$$1/source/pager_chip.v | grep -c "^> *$$2") || true; \
	    test "$$changed" = 1 || { echo "gate-check-selftest: FAIL, $$changed pins changed in $$1"; exit 1; }; \
	done

# EACH COPY MUST FAIL WITH ITS OWN MESSAGE
	@failed=0; \
	for mutant in reset_rtl scan_enable_rtl reset_netlist scan_enable_netlist; do \
	    case $$mutant in \
	    *_rtl) kind=rtl; design="GATE_CHECK_RTL=$(addprefix $(GATE_SELFTEST_DIR)/MUTANT/source/,$(notdir $(GATE_CHECK_RTL)))";; \
	    *) kind=netlist; design="GATE_CHECK_NETLIST=$(GATE_SELFTEST_DIR)/MUTANT/source/pager_chip.v";; \
	    esac; \
	    design=$$(echo "$$design" | sed "s|/MUTANT/|/$$mutant/|g"); \
	    case $$mutant in \
	    reset_*) expected='$(GATE_SELFTEST_RELEASE)';; \
	    *) expected='$(GATE_SELFTEST_OPEN)';; \
	    esac; \
	    if $(MAKE) --no-print-directory -f checks/gate_check.mk gate-check-$$kind "$$design" \
	            GATE_CHECK_DIR=$(GATE_SELFTEST_DIR)/$$mutant GATE_CHECK_TESTS=$(GATE_SELFTEST_TEST) \
	            GATE_CHECK_SEED=$(GATE_CHECK_SEED) > $(GATE_SELFTEST_DIR)/$$mutant.log 2>&1; then \
	        cat $(GATE_SELFTEST_DIR)/$$mutant.log; echo "gate-check-selftest: FAIL, $$mutant passed"; failed=1; continue; \
	    fi; \
	    grep -E ': FAIL|: build|: run|reset_sync  *clock|u_peak_search' $(GATE_SELFTEST_DIR)/$$mutant.log \
	        | grep -v '^gate_check:' | head -16 | sed "s|^|$$mutant: |" || true; \
	    log=$(GATE_SELFTEST_DIR)/$$mutant/$$kind/$(GATE_SELFTEST_TEST).log; \
	    if grep -q "$$expected" $$log; then \
	        echo "$$mutant: caught, $$(grep -m1 "$$expected" $$log)"; \
	    else \
	        echo "gate-check-selftest: FAIL, $$mutant failed without its own message"; failed=1; \
	    fi; \
	done; \
	if python3 checks/gate_check.py cover tests/cases/gate_check/resets.txt tests/cases/gate_check/workload.txt \
	        > $(GATE_SELFTEST_DIR)/cover.log 2>&1; then \
	    echo "gate-check-selftest: FAIL, a gate that no run opened passed the cover step"; failed=1; \
	elif grep -q 'u_controller_gate.icg: never opened in any run' $(GATE_SELFTEST_DIR)/cover.log; then \
	    echo "cover: caught, $$(grep -m1 'never opened' $(GATE_SELFTEST_DIR)/cover.log)"; \
	else \
	    echo "gate-check-selftest: FAIL, the cover step failed without its own message"; failed=1; \
	fi; \
	if python3 checks/gate_check.py cover tests/cases/gate_check/stuck_open.txt > $(GATE_SELFTEST_DIR)/stuck.log 2>&1; then \
	    echo "gate-check-selftest: FAIL, a gate closed for one edge in 3,000 passed the cover step"; failed=1; \
	elif grep -q 'u_dout_gate.icg: closed for 0.03% of its 3000 edges' $(GATE_SELFTEST_DIR)/stuck.log; then \
	    echo "cover: caught, $$(grep -m1 'closed for' $(GATE_SELFTEST_DIR)/stuck.log)"; \
	else \
	    echo "gate-check-selftest: FAIL, the stuck-open gate failed without its own message"; failed=1; \
	fi; \
	python3 checks/gate_check.py cover $(addprefix tests/cases/gate_check/,resets.txt workload.txt mbist_host.txt) \
	    > $(GATE_SELFTEST_DIR)/cover_all.log 2>&1 \
	    || { cat $(GATE_SELFTEST_DIR)/cover_all.log; echo "gate-check-selftest: FAIL, the cover step failed three good lists"; failed=1; }; \
	if [ $$failed -ne 0 ]; then echo "gate-check-selftest: FAIL"; exit 1; fi; \
	echo "gate-check-selftest: PASS, all four faults, the unopened gate and the stuck-open gate were caught"
