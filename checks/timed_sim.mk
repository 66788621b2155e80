include pad/bondpad_views.mk

# TIMED NETLIST SIMULATIONS
# TAP and MBIST on the routed netlist with the delays and check limits of the sign-off
# extraction, in four states: late delays at the slow corner (setup), early delays at the
# fast corner (hold). Static timing writes each corner's SDF (checks/write_sdf.tcl), which
# checks/timed_sim.py fits to the kit's models; the simulator runs the kit's cell, pad and
# SRAM models with their specify blocks, and any timing check violation fails the run.
ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif
ifeq ($(filter checks/netlist_sim.mk,$(MAKEFILE_LIST)),)
include checks/netlist_sim.mk
endif

TIMED_SIM_DIR ?= build/h_timed
TIMED_SIM_RESULTS ?= $(NETLIST_SIM_RESULTS)
TIMED_SIM_NETLIST = $(if $(NETLIST),$(NETLIST),$(TIMED_SIM_RESULTS)/6_final.v)
# The extraction of the whole sign-off run, one SPEF a corner; never the flow's own.
TIMED_SIM_SPEF_DIR ?= build/signoff/full/parasitics
CORNER ?= slow fast
TIMED_SIM_TIMEOUT ?= 1800
TIMED_SIM_STA_TIMEOUT ?= 900

# CORNERS
# Liberty as the flow lists it; the SRAMs' fast corner is characterized at -55 C.
TIMED_SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TIMED_SIM_MACROS := $(filter RM_IHPSG13_%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null))
TIMED_SIM_LIBS_slow = \
    $(TIMED_SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(TIMED_SIM_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach macro,$(TIMED_SIM_MACROS),$(TIMED_SIM_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
    $(BOND_PAD_LIB)
TIMED_SIM_LIBS_fast = \
    $(TIMED_SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(TIMED_SIM_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(foreach macro,$(TIMED_SIM_MACROS),$(TIMED_SIM_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib) \
    $(BOND_PAD_LIB)
TIMED_SIM_SPEF_slow = $(TIMED_SIM_SPEF_DIR)/slow_1p08V_125C.spef
TIMED_SIM_SPEF_fast = $(TIMED_SIM_SPEF_DIR)/fast_1p32V_m40C.spef
TIMED_SIM_DELAYS_slow := max
TIMED_SIM_DELAYS_fast := min

# MODELS
# The kit's cell, pad and SRAM models with their specify blocks (no FUNCTIONAL define). The
# cells run from a copy in the run folder whose flop data checks act only out of reset.
TIMED_SIM_KIT_1P := $(TIMED_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TIMED_SIM_SRAM_1P ?= $(TIMED_SIM_KIT_1P)
TIMED_SIM_KIT_CELLS := $(TIMED_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TIMED_SIM_PADS := $(TIMED_SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v
TIMED_SIM_MACRO_MODELS := $(foreach macro,$(TIMED_SIM_MACROS),$(TIMED_SIM_KIT)/sg13g2_sram/verilog/$(macro).v)
TIMED_SIM_UDP := $(TIMED_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
TIMED_SIM_OTHER_MODELS = $(TIMED_SIM_PADS) \
    $(TIMED_SIM_SRAM_1P) $(TIMED_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(TIMED_SIM_MACRO_MODELS)

# SDF FITTING
# Synchronizer first stages take asynchronous data by design: their data checks are taken
# out. Bond pads and antenna diodes are in the layout and its SPEF, not in the netlist.
TIMED_SIM_ASYNC ?= core.*_sync.meta*
TIMED_SIM_PHYSICAL_ONLY ?= IO_BOND_ ANTENNA_
TIMED_SIM_SDF_EDIT ?=

# RUN SETTINGS
TIMED_SIM_TAP_RUN ?= tap
TIMED_SIM_MBIST_RUN ?= mbist
TIMED_SIM_PLUSARGS ?=
TIMED_SIM_HOSTS := tb/pager_tb_pkg.sv tb/jtag_host.sv tb/spi_host.sv
TIMED_SIM_BENCH_LINES := ERROR|MBIST status|BIST_EN raised|FIGURE|NETLIST|clk period

.PHONY: tap-sim-timed mbist-sim-timed tap-sim-timed-selftest mbist-sim-timed-selftest

# ONE CORNER
# $(1) target, $(2) run folder, $(3) corner, $(4) mode, $(5) bench top, $(6) bench file,
# $(7) plusargs, $(8) pattern of the bench's pass line.
# Static timing writes the SDF, the fitting step the simulation's SDF and its list of what
# stays untimed (MISS lines), then the simulator runs and the judgement reads its log.
define timed_corner
	dir=$(2)/$(3); tag="$(1) $(3)"; \
	rm -rf $$dir && mkdir -p $$dir; \
	start=$$(date +%s); \
	cp $(TIMED_SIM_NETLIST) $$dir/pager_chip.v; \
	echo "$$tag: netlist $(TIMED_SIM_NETLIST) (sha256 $$(sha256sum $$dir/pager_chip.v | cut -c1-16)), SPEF $(TIMED_SIM_SPEF_$(3)), constraints $(4), $(TIMED_SIM_DELAYS_$(3)) delays"; \
	for file in $(TIMED_SIM_SPEF_$(3)) $(TIMED_SIM_LIBS_$(3)) $(TIMED_SIM_UDP) $(TIMED_SIM_KIT_CELLS) $(TIMED_SIM_OTHER_MODELS); do \
	    test -f $$file || { echo "$$tag: FAIL, no file $$file"; exit 1; }; \
	done; \
	SDF_NETLIST=$$dir/pager_chip.v SDF_LIBS="$(TIMED_SIM_LIBS_$(3))" SDF_SPEF=$(TIMED_SIM_SPEF_$(3)) \
	SDF_SDC=constraints/pager_chip.$(4).sdc SDF_OUT=$$dir/sta.sdf \
	    timeout $(TIMED_SIM_STA_TIMEOUT) sta -no_splash -threads 4 -exit checks/write_sdf.tcl > $$dir/sta.log 2>&1 \
	    || { tail -20 $$dir/sta.log; echo "$$tag: FAIL, static timing did not write the SDF"; exit 1; }; \
	python3 checks/timed_sim.py models --cells $(TIMED_SIM_KIT_CELLS) --out $$dir/sg13g2_stdcell.v > $$dir/models.log 2>&1 \
	    || { cat $$dir/models.log; echo "$$tag: FAIL, the cell models could not be copied"; exit 1; }; \
	sed "s|^|$$tag: |" $$dir/models.log; \
	python3 checks/timed_sim.py sdf --sdf $$dir/sta.sdf --sta-log $$dir/sta.log --netlist $$dir/pager_chip.v \
	    --models $$dir/sg13g2_stdcell.v $(TIMED_SIM_PADS) --macro-models $(TIMED_SIM_MACRO_MODELS) \
	    --physical-only $(TIMED_SIM_PHYSICAL_ONLY) --asynchronous '$(TIMED_SIM_ASYNC)' $(TIMED_SIM_SDF_EDIT) \
	    --out $$dir/sim.sdf --report $$dir/sdf_report.txt --expect $$dir/expect.txt > $$dir/sdf.log 2>&1 \
	    || { cat $$dir/sdf.log; echo "$$tag: FAIL, the SDF could not be fitted"; exit 1; }; \
	sed "s|^|$$tag: |" $$dir/sdf_report.txt; \
	echo "$$tag: SDF $$(( $$(date +%s) - start )) s"; \
	{ echo "-DTIMED_SIM"; for file in $(TIMED_SIM_UDP) $$dir/sg13g2_stdcell.v $(TIMED_SIM_OTHER_MODELS) $$dir/pager_chip.v $(TIMED_SIM_HOSTS) $(6); do \
	    echo $$file; done; } \
	    > $$dir/files.f; \
	sim_start=$$(date +%s); status=0; \
	timeout $(TIMED_SIM_TIMEOUT) $(call TIMED_SIM_RUN,$$dir/files.f,$(5),$(TIMED_SIM_DELAYS_$(3)),$(5).dut,$$dir/sim.sdf,$$dir/violations.tsv) \
	    $(7) > $$dir/sim.log 2>&1 || status=$$?; \
	grep -E '$(TIMED_SIM_WARNING_LINE)' $$dir/sim.log | head -20 | sed "s|^|$$tag: |" || true; \
	judged=0; \
	python3 checks/timed_sim.py judge --log $$dir/sim.log --exit-status $$status --violations $$dir/violations.tsv \
	    --expect $$dir/expect.txt --annotation-line '$(TIMED_SIM_ANNOTATION_LINE)' \
	    --annotation-counts '$(TIMED_SIM_ANNOTATION_COUNTS)' --violation-line '$(TIMED_SIM_VIOLATION_LINE)' \
	    --violation-columns $(TIMED_SIM_VIOLATION_COLUMNS) --bench-pass '$(8)' \
	    --bench-lines '$(TIMED_SIM_BENCH_LINES)' > $$dir/judge.log 2>&1 || judged=1; \
	sed "s|^|$$tag: |" $$dir/judge.log; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$tag: simulation $$(( $$(date +%s) - sim_start )) s, exit $$status; run $$seconds s ($$(awk "BEGIN {printf \"%.1f\", $$seconds / 60}") min), $$dir"; \
	if [ $$judged -ne 0 ]; then echo "$$tag: FAIL, $$dir"; exit 1; fi; \
	echo "$$tag: PASS, $$dir"
endef

# TAP AND BOUNDARY SCAN
# The functional mode's constraints; the expected IDCODE is read from the specification's
# instruction table unless TAP_IDCODE is given.
tap-sim-timed: checks/write_sdf.tcl checks/timed_sim.py $(TAP_BENCH) $(TIMED_SIM_HOSTS)
	@test -f $(TIMED_SIM_NETLIST) || { echo "tap-sim-timed: FAIL, no netlist $(TIMED_SIM_NETLIST)"; exit 1; }
	@test -n "$(filter slow fast,$(CORNER))" || { echo "tap-sim-timed: FAIL, no corner in CORNER=$(CORNER)"; exit 1; }
	@echo "tap-sim-timed: simulator $$($(TIMED_SIM_EXE) --version)"
	@idcode=$(if $(TAP_IDCODE),$(TAP_IDCODE),$$(sed -n "s/^IDCODE  *0001  *32'h\([0-9A-Fa-f]\{8\}\) .*/\1/p" doc/specification.rst)); \
	test -n "$$idcode" || { echo "tap-sim-timed: FAIL, no IDCODE in the specification's instruction table"; exit 1; }; \
	failed=0; \
	$(foreach corner,$(filter slow fast,$(CORNER)),( $(call timed_corner,tap-sim-timed,$(TIMED_SIM_DIR)/$(TIMED_SIM_TAP_RUN),$(corner),func,tap_netlist_tb,$(TAP_BENCH),+idcode=$$idcode $(TIMED_SIM_PLUSARGS),^TAP NETLIST PASS) ) || failed=1;) \
	if [ $$failed -ne 0 ]; then echo "tap-sim-timed: FAIL"; exit 1; fi; \
	echo "tap-sim-timed: PASS at $(filter slow fast,$(CORNER))"

# MBIST
# The MBIST mode's constraints, clk at 8.5106 ns; every SRAM port is tested and the status
# is read through the TAP.
mbist-sim-timed: checks/write_sdf.tcl checks/timed_sim.py $(MBIST_BENCH) $(TIMED_SIM_HOSTS)
	@test -f $(TIMED_SIM_NETLIST) || { echo "mbist-sim-timed: FAIL, no netlist $(TIMED_SIM_NETLIST)"; exit 1; }
	@test -n "$(filter slow fast,$(CORNER))" || { echo "mbist-sim-timed: FAIL, no corner in CORNER=$(CORNER)"; exit 1; }
	@echo "mbist-sim-timed: simulator $$($(TIMED_SIM_EXE) --version), single-port core $(TIMED_SIM_SRAM_1P)"
	@failed=0; \
	$(foreach corner,$(filter slow fast,$(CORNER)),( $(call timed_corner,mbist-sim-timed,$(TIMED_SIM_DIR)/$(TIMED_SIM_MBIST_RUN),$(corner),mbist,mbist_netlist_tb,$(MBIST_BENCH),$(TIMED_SIM_PLUSARGS),^MBIST NETLIST PASS) ) || failed=1;) \
	if [ $$failed -ne 0 ]; then echo "mbist-sim-timed: FAIL"; exit 1; fi; \
	echo "mbist-sim-timed: PASS at $(filter slow fast,$(CORNER))"

# SELF-TESTS
# TAP: at the fast corner, a copy of the SDF whose hold limit on one boundary-scan flop is
# raised to 2 ns must fail on a hold violation of that flop; at the slow corner, the SDF
# with the SRAM entries as static timing wrote them must fail on unapplied checks and on
# read paths left at the model's default; and a SPEF without one signal net's parasitics must
# fail the SDF step, which accepts only open outputs without them.
TIMED_SELFTEST_DIR := $(TIMED_SIM_DIR)/selftest
TIMED_SELFTEST_HOLD_FLOP := core.u_boundary_scan.shift_register[10]
TIMED_SELFTEST_UNWIRED_NET := core.u_clk_reset_sync.stable

tap-sim-timed-selftest: checks/write_sdf.tcl checks/timed_sim.py
	rm -rf $(TIMED_SELFTEST_DIR)/hold $(TIMED_SELFTEST_DIR)/unfitted $(TIMED_SELFTEST_DIR)/unwired && mkdir -p $(TIMED_SELFTEST_DIR)
	if $(MAKE) --no-print-directory -f checks/timed_sim.mk tap-sim-timed CORNER=fast \
	        TIMED_SIM_DIR=$(TIMED_SELFTEST_DIR) TIMED_SIM_TAP_RUN=hold \
	        TIMED_SIM_SDF_EDIT="--set-hold '$(subst [,?,$(subst ],?,$(TIMED_SELFTEST_HOLD_FLOP)))?*=2.0'" \
	        > $(TIMED_SELFTEST_DIR)/hold.log 2>&1; then \
	    cat $(TIMED_SELFTEST_DIR)/hold.log; echo "tap-sim-timed-selftest: FAIL, the raised hold limit passed"; exit 1; \
	fi
	grep -E 'self-test|VIOLATION|FAIL|tap-sim-timed:' $(TIMED_SELFTEST_DIR)/hold.log | head -12 || true
	grep -qF 'VIOLATION $$hold' $(TIMED_SELFTEST_DIR)/hold/fast/judge.log \
	    && grep -qF 'tap_netlist_tb.dut.$(TIMED_SELFTEST_HOLD_FLOP)' $(TIMED_SELFTEST_DIR)/hold/fast/judge.log \
	    || { echo "tap-sim-timed-selftest: FAIL, no hold violation on $(TIMED_SELFTEST_HOLD_FLOP)"; exit 1; }

	if $(MAKE) --no-print-directory -f checks/timed_sim.mk tap-sim-timed CORNER=slow \
	        TIMED_SIM_DIR=$(TIMED_SELFTEST_DIR) TIMED_SIM_TAP_RUN=unfitted TIMED_SIM_SDF_EDIT=--no-macro-fit \
	        > $(TIMED_SELFTEST_DIR)/unfitted.log 2>&1; then \
	    cat $(TIMED_SELFTEST_DIR)/unfitted.log; echo "tap-sim-timed-selftest: FAIL, the unfitted SRAM entries passed"; exit 1; \
	fi
	grep -E 'self-test|FAIL' $(TIMED_SELFTEST_DIR)/unfitted.log | head -6 || true
	grep -q '^FAIL [0-9]* timing checks not applied' $(TIMED_SELFTEST_DIR)/unfitted/slow/judge.log \
	    && grep -q '^FAIL .* [1-9][0-9]* model paths at their default delay' $(TIMED_SELFTEST_DIR)/unfitted/slow/judge.log \
	    || { echo "tap-sim-timed-selftest: FAIL, the unapplied SRAM entries were not the reason"; exit 1; }

	python3 checks/timed_sim.py unwired --spef $(TIMED_SIM_SPEF_fast) --net $(TIMED_SELFTEST_UNWIRED_NET) \
	    --out $(TIMED_SELFTEST_DIR)/unwired.spef
	if $(MAKE) --no-print-directory -f checks/timed_sim.mk tap-sim-timed CORNER=fast \
	        TIMED_SIM_DIR=$(TIMED_SELFTEST_DIR) TIMED_SIM_TAP_RUN=unwired TIMED_SIM_SPEF_fast=$(TIMED_SELFTEST_DIR)/unwired.spef \
	        > $(TIMED_SELFTEST_DIR)/unwired.log 2>&1; then \
	    cat $(TIMED_SELFTEST_DIR)/unwired.log; echo "tap-sim-timed-selftest: FAIL, the net without parasitics passed"; exit 1; \
	fi
	grep -E 'FAIL' $(TIMED_SELFTEST_DIR)/unwired.log | head -4 || true
	grep -q 'connected drivers without parasitics' $(TIMED_SELFTEST_DIR)/unwired.log \
	    || { echo "tap-sim-timed-selftest: FAIL, the net without parasitics was not the reason"; exit 1; }
	@echo "tap-sim-timed-selftest: PASS, the hold violation, the unapplied SRAM entries and a net without parasitics failed the run"

# MBIST: a copy of the single-port core model whose hop pattern RAM (the only 16-bit one)
# reads bit 9 as 0 through its BIST port must end with done and the fail bit; and the clk
# period at 5 ns, below the SRAM read delay, must fail on setup violations.
TIMED_SELFTEST_MODEL := $(TIMED_SELFTEST_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TIMED_SELFTEST_CORNER ?= slow

mbist-sim-timed-selftest: checks/write_sdf.tcl checks/timed_sim.py
	rm -rf $(TIMED_SELFTEST_DIR)/stuck $(TIMED_SELFTEST_DIR)/fast_clock && mkdir -p $(TIMED_SELFTEST_DIR)
	sed 's/^\( *\)dr_r<=memory\[ADDR_MUX\];/\1dr_r<=(P_DATA_WIDTH == 16 \&\& A_BIST_EN) ? (memory[ADDR_MUX] \& ~16'"'"'h0200) : memory[ADDR_MUX];/' \
	    $(TIMED_SIM_KIT_1P) > $(TIMED_SELFTEST_MODEL)
	test "$$(grep -c 'P_DATA_WIDTH == 16 && A_BIST_EN' $(TIMED_SELFTEST_MODEL))" = 1 \
	    || { echo "mbist-sim-timed-selftest: FAIL, the stuck bit was not put into the model copy"; exit 1; }

	if $(MAKE) --no-print-directory -f checks/timed_sim.mk mbist-sim-timed CORNER=$(TIMED_SELFTEST_CORNER) \
	        TIMED_SIM_DIR=$(TIMED_SELFTEST_DIR) TIMED_SIM_MBIST_RUN=stuck TIMED_SIM_SRAM_1P=$(TIMED_SELFTEST_MODEL) \
	        > $(TIMED_SELFTEST_DIR)/stuck.log 2>&1; then \
	    cat $(TIMED_SELFTEST_DIR)/stuck.log; echo "mbist-sim-timed-selftest: FAIL, the stuck bit passed"; exit 1; \
	fi
	grep -E 'ERROR|MBIST status|violations|FAIL' $(TIMED_SELFTEST_DIR)/stuck.log | head -10 || true
	grep -q 'ERROR the MBIST status reports fail' $(TIMED_SELFTEST_DIR)/stuck/$(TIMED_SELFTEST_CORNER)/sim.log \
	    || { echo "mbist-sim-timed-selftest: FAIL, the run did not report fail"; exit 1; }
	grep -qE 'MBIST status [01]{5}11[01] ' $(TIMED_SELFTEST_DIR)/stuck/$(TIMED_SELFTEST_CORNER)/sim.log \
	    || { echo "mbist-sim-timed-selftest: FAIL, the run did not end with done"; exit 1; }
	grep -q '^timing check violations: 0$$' $(TIMED_SELFTEST_DIR)/stuck/$(TIMED_SELFTEST_CORNER)/judge.log \
	    || { echo "mbist-sim-timed-selftest: FAIL, the stuck-bit run had timing violations"; exit 1; }

	if $(MAKE) --no-print-directory -f checks/timed_sim.mk mbist-sim-timed CORNER=$(TIMED_SELFTEST_CORNER) \
	        TIMED_SIM_DIR=$(TIMED_SELFTEST_DIR) TIMED_SIM_MBIST_RUN=fast_clock TIMED_SIM_PLUSARGS=+clk_period_ns=5.0 \
	        > $(TIMED_SELFTEST_DIR)/fast_clock.log 2>&1; then \
	    cat $(TIMED_SELFTEST_DIR)/fast_clock.log; echo "mbist-sim-timed-selftest: FAIL, the 5 ns clock passed"; exit 1; \
	fi
	grep -E 'clk period|VIOLATION|violations|FAIL' $(TIMED_SELFTEST_DIR)/fast_clock.log | head -10 || true
	grep -qF 'VIOLATION $$setup' $(TIMED_SELFTEST_DIR)/fast_clock/$(TIMED_SELFTEST_CORNER)/judge.log \
	    || { echo "mbist-sim-timed-selftest: FAIL, the 5 ns clock gave no setup violation"; exit 1; }
	@echo "mbist-sim-timed-selftest: PASS, the stuck bit ended the run with done and fail, and the 5 ns clock failed on setup"
