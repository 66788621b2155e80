# The grid's views and libraries come from the power checks.
ifeq ($(filter checks/power.mk,$(MAKEFILE_LIST)),)
include checks/power.mk
endif

# LAYOUT UNDER CHECK
# The grid check's layout by default. Copied at the start of a run, since the flow may
# rewrite its results meanwhile.
POWER_MBIST_RESULTS ?= $(POWER_RESULTS)
POWER_MBIST_NETLIST ?= $(POWER_MBIST_RESULTS)/6_final.v
POWER_MBIST_DEF ?= $(POWER_MBIST_RESULTS)/6_final.def
POWER_MBIST_SPEF ?= $(POWER_MBIST_RESULTS)/6_final.spef
POWER_MBIST_DIR ?= build/power_mbist
POWER_MBIST_LAYOUT = $(POWER_MBIST_DIR)/layout

# SIMULATION
# The top bench runs inside tests/power/power_bench.sv, which names the macro ports under
# test, and the harness writes one SAIF per window, each with its own time base.
POWER_MBIST_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MBIST_SRAM := $(POWER_MBIST_KIT)/sg13g2_sram/verilog
POWER_MBIST_CELLS = $(POWER_MBIST_DIR)/cells/sg13g2_stdcell.v
POWER_MBIST_MODELS = $(POWER_MBIST_CELLS) tests/scan/clock_gate_cells.v $(POWER_MBIST_KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(POWER_MBIST_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(POWER_MBIST_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(POWER_MBIST_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(POWER_MBIST_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(POWER_MBIST_SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v $(POWER_MBIST_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
POWER_MBIST_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null) \
    tests/power/power_bench.sv
POWER_MBIST_HARNESS := tests/power/window_trace.cpp
POWER_MBIST_SIM_DIR = $(POWER_MBIST_DIR)/sim
POWER_MBIST_SEED ?= 1
POWER_MBIST_TIMEOUT ?= 900
POWER_MBIST_ACTIVITY = $(POWER_MBIST_DIR)/saif

# The two-state build takes -Wno-ASSIGNIN because the netlist's input ports drive the pad models' inout pins.
# Unoptimized C++ builds in half the time, and the runs stay within minutes.
POWER_MBIST_VERILATOR := verilator --cc --exe --build --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 \
    --trace-saif --trace-underscore -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module power_bench --prefix Vbench
POWER_MBIST_RUN = timeout $(POWER_MBIST_TIMEOUT) $(POWER_MBIST_SIM_DIR)/obj/bench +verilator+rand+reset+2 \
    +verilator+seed+$(POWER_MBIST_SEED)

# ANALYSIS
# One session reads every window; the grid analysis then takes the search window and the
# busiest MBIST window. POWER_MBIST_GRID=0 leaves the grid analysis out.
POWER_MBIST_SAIF ?= $(POWER_MBIST_ACTIVITY)
POWER_MBIST_WINDOWS ?= $(POWER_MBIST_DIR)/windows/windows.csv
POWER_MBIST_OUT ?= $(POWER_MBIST_DIR)
POWER_MBIST_GRID ?= 1
POWER_MBIST_MIN_ANNOTATION ?= 0.9
POWER_MBIST_VIEWS = POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_DEF=$(POWER_MBIST_LAYOUT)/6_final.def \
    POWER_SPEF=$(POWER_MBIST_LAYOUT)/6_final.spef POWER_SCOPE=pager_chip_tb/dut

.PHONY: power-mbist power-mbist-activity power-mbist-analysis power-mbist-selftest

power-mbist: power-mbist-activity
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-mbist-analysis

# CELL MODELS
# Built from the Liberty functions as for the scan simulation; the clock gates come from tests/scan.
$(POWER_MBIST_CELLS):
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(POWER_MBIST_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    write_verilog -noattr $@"

# ACTIVITY
# Each bench runs twice: first to find the search window and the MBIST ports' enables, then
# with the windows traced. Both runs must pass and give the same windows.
power-mbist-activity: $(POWER_MBIST_CELLS) $(POWER_MBIST_BENCH) $(POWER_MBIST_HARNESS) checks/power_mbist.py
	@for file in $(POWER_MBIST_NETLIST) $(POWER_MBIST_DEF) $(POWER_MBIST_SPEF); do \
	    test -f $$file || { echo "power-mbist: FAIL, no $$file"; exit 1; }; \
	done
	@rm -rf $(POWER_MBIST_LAYOUT) $(POWER_MBIST_SIM_DIR) $(POWER_MBIST_DIR)/windows $(POWER_MBIST_DIR)/raw $(POWER_MBIST_ACTIVITY)
	@mkdir -p $(POWER_MBIST_LAYOUT) $(POWER_MBIST_SIM_DIR) $(POWER_MBIST_DIR)/raw
	@cp $(POWER_MBIST_NETLIST) $(POWER_MBIST_LAYOUT)/6_final.v
	@cp $(POWER_MBIST_DEF) $(POWER_MBIST_LAYOUT)/6_final.def
	@cp $(POWER_MBIST_SPEF) $(POWER_MBIST_LAYOUT)/6_final.spef
	@echo "$(POWER_MBIST_NETLIST), sha256 $$(sha256sum $(POWER_MBIST_LAYOUT)/6_final.v | cut -c1-16), copied $$(date -u '+%Y-%m-%d %H:%M') UTC" \
	    | tee $(POWER_MBIST_LAYOUT)/source.txt

	@start=$$(date +%s); \
	$(POWER_MBIST_VERILATOR) -Mdir $(POWER_MBIST_SIM_DIR)/obj -o bench $(POWER_MBIST_MODELS) $(POWER_MBIST_LAYOUT)/6_final.v \
	    $(POWER_MBIST_BENCH) $(CURDIR)/$(POWER_MBIST_HARNESS) > $(POWER_MBIST_SIM_DIR)/build.log 2>&1 \
	    || { tail -20 $(POWER_MBIST_SIM_DIR)/build.log; echo "power-mbist: FAIL, simulation build"; exit 1; }; \
	echo "power-mbist: build $$(( $$(date +%s) - start )) s"

	@for pass in first traced; do \
	    start=$$(date +%s); \
	    options=""; suffix=""; \
	    if [ $$pass = traced ]; then suffix=_traced; options="+saif_dir=$(POWER_MBIST_DIR)/raw +trace_scope=power_bench.bench.dut"; fi; \
	    $(POWER_MBIST_RUN) +test=workload $$options $${suffix:+ +windows=$(POWER_MBIST_DIR)/windows/workload.windows} \
	        > $(POWER_MBIST_SIM_DIR)/workload$$suffix.log 2>&1 & workload=$$!; \
	    $(POWER_MBIST_RUN) +test=mbist_host $$options $${suffix:+ +windows=$(POWER_MBIST_DIR)/windows/mbist.windows} \
	        > $(POWER_MBIST_SIM_DIR)/mbist$$suffix.log 2>&1 & mbist=$$!; \
	    failed=0; \
	    wait $$workload || { failed=1; echo "power-mbist: workload run exit $$?"; }; \
	    wait $$mbist || { failed=1; echo "power-mbist: MBIST run exit $$?"; }; \
	    echo "power-mbist: $$pass runs $$(( $$(date +%s) - start )) s"; \
	    for run in workload mbist; do grep -E '^BENCH|^window_trace' $(POWER_MBIST_SIM_DIR)/$$run$$suffix.log | sed "s/^/$$run: /"; done; \
	    python3 checks/power_mbist.py windows --workload-log $(POWER_MBIST_SIM_DIR)/workload$$suffix.log \
	        --mbist-log $(POWER_MBIST_SIM_DIR)/mbist$$suffix.log --out $(POWER_MBIST_DIR)/windows$$suffix || failed=1; \
	    if [ $$failed -ne 0 ]; then echo "power-mbist: FAIL, the $$pass simulation runs"; exit 1; fi; \
	done
	@cmp -s $(POWER_MBIST_DIR)/windows/windows.csv $(POWER_MBIST_DIR)/windows_traced/windows.csv \
	    || { echo "power-mbist: FAIL, the traced runs' windows differ from the first runs'"; exit 1; }

	python3 checks/power_mbist.py clean --scope power_bench/bench/dut --out $(POWER_MBIST_ACTIVITY) \
	    --summary $(POWER_MBIST_DIR)/activity.csv $(POWER_MBIST_DIR)/raw/*.saif
	@rm -rf $(POWER_MBIST_DIR)/raw

# POWER
# Core power of every window at the typical corner, with the pads left out as in the grid analysis.
power-mbist-analysis: checks/power_mbist.tcl checks/power_mbist.py checks/power_grid.tcl
	@test -f $(POWER_MBIST_WINDOWS) || { echo "power-mbist: FAIL, no window list $(POWER_MBIST_WINDOWS)"; exit 1; }
	@for file in $(POWER_MBIST_LAYOUT)/6_final.def $(POWER_MBIST_LAYOUT)/6_final.spef; do \
	    test -f $$file || { echo "power-mbist: FAIL, no $$file"; exit 1; }; \
	done
	@rm -rf $(POWER_MBIST_OUT)/grid_workload $(POWER_MBIST_OUT)/grid_mbist $(POWER_MBIST_OUT)/table.csv $(POWER_MBIST_OUT)/report.txt
	@mkdir -p $(POWER_MBIST_OUT)

	@start=$$(date +%s); \
	activities=$$(tail -n +2 $(POWER_MBIST_WINDOWS) | cut -d, -f1 | sed 's|.*|$(POWER_MBIST_SAIF)/&.saif|' | tr '\n' ' '); \
	$(POWER_MBIST_VIEWS) POWER_SDC=constraints/pager_chip.func.sdc POWER_TABLE=$(POWER_MBIST_OUT)/table.csv \
	    POWER_ACTIVITIES="$$activities" openroad -no_init -exit -threads 4 checks/power_mbist.tcl \
	    > $(POWER_MBIST_OUT)/windows.log 2>&1 \
	    || { tail -20 $(POWER_MBIST_OUT)/windows.log; echo "power-mbist: FAIL, the power analysis stopped"; exit 1; }; \
	echo "power-mbist: power of $$(echo $$activities | wc -w) windows $$(( $$(date +%s) - start )) s"

	@busiest=$$(python3 checks/power_mbist.py busiest --windows $(POWER_MBIST_WINDOWS) --table $(POWER_MBIST_OUT)/table.csv \
	    --min-annotation $(POWER_MBIST_MIN_ANNOTATION)) || { echo "$$busiest"; exit 1; }; \
	grids=""; \
	pids=""; \
	if [ "$(POWER_MBIST_GRID)" = 1 ]; then \
	    start=$$(date +%s); \
	    for run in workload mbist; do \
	        window=workload; mode=func; \
	        if [ $$run = mbist ]; then window=$$busiest; mode=mbist; fi; \
	        mkdir -p $(POWER_MBIST_OUT)/grid_$$run; \
	        $(POWER_MBIST_VIEWS) POWER_SDC=constraints/pager_chip.$$mode.sdc POWER_OUT=$(POWER_MBIST_OUT)/grid_$$run \
	            POWER_ACTIVITY=$(POWER_MBIST_SAIF)/$$window.saif POWER_FALLBACK_ACTIVITY=0 POWER_TARGET_MW= \
	            POWER_VOLTAGE=$(POWER_VOLTAGE) openroad -no_init -exit -threads 2 checks/power_grid.tcl \
	            > $(POWER_MBIST_OUT)/grid_$$run/power_grid.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	    failed=0; \
	    for pid in $$pids; do wait $$pid || failed=1; done; \
	    if [ $$failed -ne 0 ]; then \
	        tail -5 $(POWER_MBIST_OUT)/grid_*/power_grid.log; echo "power-mbist: FAIL, the grid analysis stopped"; exit 1; \
	    fi; \
	    echo "power-mbist: grid analysis of the search window and $$busiest $$(( $$(date +%s) - start )) s"; \
	    grids="--grid-workload $(POWER_MBIST_OUT)/grid_workload --grid-mbist $(POWER_MBIST_OUT)/grid_mbist"; \
	fi; \
	python3 checks/power_mbist.py judge --windows $(POWER_MBIST_WINDOWS) --table $(POWER_MBIST_OUT)/table.csv \
	    $$(test -f $(POWER_MBIST_DIR)/activity.csv && echo --activity $(POWER_MBIST_DIR)/activity.csv) $$grids \
	    --log workload=$(POWER_MBIST_SIM_DIR)/workload.log --log mbist=$(POWER_MBIST_SIM_DIR)/mbist.log \
	    --netlist-note "$$(cat $(POWER_MBIST_LAYOUT)/source.txt)" --min-annotation $(POWER_MBIST_MIN_ANNOTATION) \
	    --report $(POWER_MBIST_OUT)/report.txt

# SELF-TEST
# The search window's activity is replaced by an empty file, by a file cut in half and by one
# that keeps the first net of each scope and every other net after it, so that it still parses.
# Each run must fail on that window, and the good files must pass.
POWER_MBIST_SELFTEST_DIR = $(POWER_MBIST_DIR)/selftest

power-mbist-selftest: checks/power_mbist.tcl checks/power_mbist.py
	@test -f $(POWER_MBIST_ACTIVITY)/workload.saif -a -f $(POWER_MBIST_DIR)/windows/windows.csv \
	    || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-mbist-activity
	@rm -rf $(POWER_MBIST_SELFTEST_DIR) && mkdir -p $(POWER_MBIST_SELFTEST_DIR)
	@busiest=$$(python3 checks/power_mbist.py busiest --windows $(POWER_MBIST_DIR)/windows/windows.csv \
	    --table $(POWER_MBIST_DIR)/table.csv 2>/dev/null) || busiest=$$(sed -n 3p $(POWER_MBIST_DIR)/windows/windows.csv | cut -d, -f1); \
	head -1 $(POWER_MBIST_DIR)/windows/windows.csv > $(POWER_MBIST_SELFTEST_DIR)/windows.csv; \
	grep -E "^(workload|$$busiest)," $(POWER_MBIST_DIR)/windows/windows.csv >> $(POWER_MBIST_SELFTEST_DIR)/windows.csv; \
	for case in good empty truncated thinned; do \
	    mkdir -p $(POWER_MBIST_SELFTEST_DIR)/$$case; \
	    ln -s $(CURDIR)/$(POWER_MBIST_ACTIVITY)/$$busiest.saif $(POWER_MBIST_SELFTEST_DIR)/$$case/$$busiest.saif; \
	done; \
	source=$(POWER_MBIST_ACTIVITY)/workload.saif; \
	ln -s $(CURDIR)/$$source $(POWER_MBIST_SELFTEST_DIR)/good/workload.saif; \
	: > $(POWER_MBIST_SELFTEST_DIR)/empty/workload.saif; \
	head -c $$(( $$(stat -c %s $$source) / 2 )) $$source > $(POWER_MBIST_SELFTEST_DIR)/truncated/workload.saif; \
	awk '/^ *\(NET$$/ { first = 1 } /\(T0/ && !first && ++count % 2 { next } /\(T0/ { first = 0 } { print }' \
	    $$source > $(POWER_MBIST_SELFTEST_DIR)/thinned/workload.saif

	@failed=0; \
	for case in good empty truncated thinned; do \
	    status=0; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-mbist-analysis POWER_MBIST_GRID=0 POWER_MBIST_OUT=$(POWER_MBIST_SELFTEST_DIR)/$$case \
	        POWER_MBIST_SAIF=$(POWER_MBIST_SELFTEST_DIR)/$$case POWER_MBIST_WINDOWS=$(POWER_MBIST_SELFTEST_DIR)/windows.csv \
	        > $(POWER_MBIST_SELFTEST_DIR)/$$case.log 2>&1 || status=$$?; \
	    verdict=$$(grep -E '^power-mbist: (PASS|FAIL)' $(POWER_MBIST_SELFTEST_DIR)/$$case.log | tail -1); \
	    echo "$$case: exit $$status, $$verdict"; \
	    if [ $$case = good ]; then \
	        case "$$verdict" in *PASS | *"draws more"*) ;; *) failed=1 ;; esac; \
	    else \
	        [ $$status -ne 0 ] || failed=1; \
	        case "$$verdict" in *"FAIL, window workload: activity"*) ;; *) failed=1 ;; esac; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "power-mbist-selftest: FAIL"; exit 1; fi; \
	echo "power-mbist-selftest: PASS, the empty, truncated and thinned activity files were caught"
