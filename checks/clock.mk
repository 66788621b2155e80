include pad/bondpad_views.mk

# LAYOUT UNDER CHECK
LAYOUT_RESULTS ?= build/flow/results/ihp-sg13g2/pager_chip/base
CLOCK_DEF ?= $(LAYOUT_RESULTS)/6_final.def
# One extraction serves both corners unless a SPEF is given for each.
CLOCK_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
CLOCK_SPEF_SLOW ?= $(CLOCK_SPEF)
CLOCK_SPEF_FAST ?= $(CLOCK_SPEF)
CLOCK_EXTRA_SDC ?=
CLOCK_MODES ?= func shift mbist
CLOCK_DIR ?= build/clock_report

# LIMITS
# The specification's target for the flop skew of clk at the slow corner.
CLOCK_SKEW_LIMIT ?= 0.5
# The kit's Liberty allows a fanout of 8, on clock nets too.
CLOCK_FANOUT_LIMIT ?= 8
CLOCK_TIMEOUT ?= 900

# LIBRARIES
CLOCK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CLOCK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CLOCK_MACROS := $(filter RM_IHPSG13_%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null))
CLOCK_LEFS = \
    $(CLOCK_PLATFORM)/lef/sg13g2_tech.lef \
    $(CLOCK_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(CLOCK_PLATFORM)/lef/sg13g2_io.lef \
    $(BOND_PAD_LEF) \
    $(foreach macro,$(CLOCK_MACROS),$(CLOCK_KIT)/sg13g2_sram/lef/$(macro).lef)
CLOCK_LIBS_SLOW = \
    $(CLOCK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(CLOCK_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach macro,$(CLOCK_MACROS),$(CLOCK_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CLOCK_LIBS_FAST = \
    $(CLOCK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(CLOCK_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(foreach macro,$(CLOCK_MACROS),$(CLOCK_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

CLOCK_RUN = CLOCK_DEF=$(CLOCK_DEF) CLOCK_LEFS="$(CLOCK_LEFS)" \
    CLOCK_LIBS_SLOW="$(CLOCK_LIBS_SLOW)" CLOCK_LIBS_FAST="$(CLOCK_LIBS_FAST)" \
    CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
    CLOCK_EXTRA_SDC=$(CLOCK_EXTRA_SDC) CLOCK_OUT=$(CLOCK_DIR)/data

.PHONY: clock-report clock-report-selftest utilization utilization-selftest

# CLOCK TREE
# One run a mode, each on one thread, all at once.
clock-report:
	@for file in $(CLOCK_DEF) $(CLOCK_SPEF_SLOW) $(CLOCK_SPEF_FAST) $(CLOCK_EXTRA_SDC); do \
	    test -f $$file || { echo "CLOCK REPORT FAIL: no $$file"; exit 1; }; \
	done
	@test -n "$(CLOCK_MACROS)" || { echo "CLOCK REPORT FAIL: no macros in design.json"; exit 1; }
	rm -rf $(CLOCK_DIR)/data
	mkdir -p $(CLOCK_DIR)/data
	@start=$$(date +%s); pids=""; \
	for mode in $(CLOCK_MODES); do \
	    $(CLOCK_RUN) CLOCK_MODE=$$mode CLOCK_SDC=constraints/pager_chip.$$mode.sdc \
	        timeout $(CLOCK_TIMEOUT) openroad -no_init -exit -threads 1 checks/clock_report.tcl \
	        > $(CLOCK_DIR)/data/$$mode.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for mode in $(CLOCK_MODES); do \
	    grep -q '^clock report: ' $(CLOCK_DIR)/data/$$mode.log \
	        || { tail -5 $(CLOCK_DIR)/data/$$mode.log; echo "CLOCK REPORT FAIL: $$mode did not read the design"; failed=1; }; \
	done; \
	echo "clock report: $(CLOCK_MODES) read in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
	python3 checks/clock_report.py --modes $(CLOCK_MODES) --data $(CLOCK_DIR)/data --clocks clk adc_clk tck \
	    --skew-limit $(CLOCK_SKEW_LIMIT) --fanout-limit $(CLOCK_FANOUT_LIMIT) \
	    --layout "$(CLOCK_DEF)" --report $(CLOCK_DIR)/report.txt

# The self-test layouts and constraints come from the layout under check, one fault each.
clock-report-selftest:
	tests/cases/clock_bad/run.sh $(CLOCK_DEF) $(CLOCK_SPEF_SLOW) $(CLOCK_DIR)/selftest

# UTILIZATION AND PADS
UTILIZATION_PLACED_DEF ?= $(LAYOUT_RESULTS)/3_5_place_dp.def
UTILIZATION_FINAL_DEF ?= $(CLOCK_DEF)
UTILIZATION_DIR ?= build/utilization

utilization:
	python3 checks/utilization.py --placed $(UTILIZATION_PLACED_DEF) --final $(UTILIZATION_FINAL_DEF) \
	    --lef $(BOND_PAD_LEF) --report $(UTILIZATION_DIR)/report.txt

utilization-selftest:
	tests/cases/utilization_bad/run.sh $(UTILIZATION_PLACED_DEF) $(UTILIZATION_FINAL_DEF) $(UTILIZATION_DIR)/selftest \
	    $(BOND_PAD_LEF)
