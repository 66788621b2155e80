# EQUIVALENCE
EQUIV_EXE ?= eqcheck
EQUIV_SYNTH_EXE ?= gatesyn
EQUIV_TOP := pager_chip
EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_SDC ?= constraints/pager_chip.impl.sdc
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 300

# eqcheck refuses paths through a symbolic link, and build/ is one.
EQUIV_WORK := $(shell realpath -m build/equiv)

# The netlist of the flow after global placement, or the synthesized netlist until the
# flow has written one.
EQUIV_FLOW_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/pager_chip/base)
EQUIV_NETLIST ?= $(firstword $(wildcard $(EQUIV_FLOW_RESULTS)/3_3_place_gp.v $(EQUIV_FLOW_RESULTS)/3_place_gp.v) \
    $(or $(SYNTH_DIR),build/synth)/pager_chip.v)

EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_MACROS = \
    RM_IHPSG13_2P_512x32_c2_bm_bist \
    RM_IHPSG13_1P_256x64_c2_bm_bist \
    RM_IHPSG13_1P_512x16_c2_bm_bist \
    RM_IHPSG13_1P_512x32_c2_bm_bist
EQUIV_CELL_LIBERTY = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_PAD_LIBERTY = $(EQUIV_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQUIV_MACRO_LIBERTY = $(foreach macro,$(EQUIV_MACROS),$(EQUIV_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_LIBERTY = $(EQUIV_CELL_LIBERTY) $(EQUIV_PAD_LIBERTY) $(EQUIV_MACRO_LIBERTY)

# STAGES
# The synthesis script runs again with its inner stages kept, which guide the search.
$(EQUIV_WORK)/synth/stages/ladder.txt: tools/equiv_synth.tcl tools/synth.tcl $(EQUIV_RTL) $(wildcard constraints/*.sdc)
	mkdir -p $(EQUIV_WORK)/synth
	$(EQUIV_SYNTH_EXE) tools/equiv_synth.tcl $(EQUIV_WORK)/synth/stages $(EQUIV_WORK)/synth $(EQUIV_SDC) $(EQUIV_RTL) \
	    > $(EQUIV_WORK)/synth/synth.log 2>&1 || { tail -30 $(EQUIV_WORK)/synth/synth.log; exit 1; }

# REFERENCE
# The pads and macros stay in the reference as the netlist keeps them.
$(EQUIV_WORK)/ref/$(EQUIV_TOP).ref.v: $(EQUIV_RTL) design.json
	mkdir -p $(EQUIV_WORK)/ref
	$(EQUIV_SYNTH_EXE) ref --top $(EQUIV_TOP) --all-boxes $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	    --findings $(EQUIV_WORK)/ref/findings.txt -o $@ $(EQUIV_RTL) > $(EQUIV_WORK)/ref/ref.log 2>&1 \
	    || { cat $(EQUIV_WORK)/ref/ref.log; exit 1; }

# JOB
# Every mode: scan_en and test_mode are free, since the RTL holds the scan chains, and the
# three clocks are listed.
# Both resets are held for 4 ticks, the shortest rst_n of the specification in adc_clk
# periods.
EQUIV_JOB = python3 tools/equiv_job.py --top $(EQUIV_TOP) \
    --reference $(EQUIV_WORK)/ref/$(EQUIV_TOP).ref.v --stages $(EQUIV_WORK)/synth/stages \
    --liberty $(EQUIV_CELL_LIBERTY) --pad-liberty $(EQUIV_PAD_LIBERTY) $(addprefix --liberty ,$(EQUIV_MACRO_LIBERTY)) \
    --clock clk --clock adc_clk --clock tck \
    --reset rst_n=0 --reset trst_n=0 --reset-cycles 4 \
    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)

# Runs the job in folder $(1) on netlist $(2) and leaves the exit code in $$status. The
# outer time limit stops a run that overruns its own budget; it counts as no answer.
equiv_check = cd $(1) && start=$$(date +%s) && status=0 && \
    { timeout $$(( $(EQUIV_WALL) + 60 )) $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
    verdict=$$({ grep -h 'Verdict:' eqcheck.out || true; } | tail -1 | sed 's/.*Verdict: //') && \
    echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s: $${verdict:-no verdict}" | tee result.txt && \
    echo "$$(date -u '+%F %T') $$(cat result.txt)" >> $(EQUIV_WORK)/history.txt

EQUIV_INPUTS = $(EQUIV_WORK)/ref/$(EQUIV_TOP).ref.v $(EQUIV_WORK)/synth/stages/ladder.txt
EQUIV_CHECK ?= $(EQUIV_WORK)/check

.PHONY: equiv equiv-selftest
equiv: $(EQUIV_INPUTS) $(EQUIV_NETLIST)
	mkdir -p $(EQUIV_CHECK)
	$(EQUIV_JOB) --work $(EQUIV_CHECK) --netlist $(EQUIV_NETLIST)
	$(call equiv_check,$(EQUIV_CHECK),$(EQUIV_NETLIST)); exit $${status:-1}

# SELF-TEST
# The boundary-scan mux in front of one output pad has its data inputs swapped. Only a
# finding of inequivalence (exit 1) passes: a refused job, a crash or a run out of time
# proves nothing. A changed gate in front of an SPI-slave flop ran out of the 300 s budget
# on the placed netlist, so the fault sits where a port shows it at once.
EQUIV_BAD ?= $(EQUIV_WORK)/bad

equiv-selftest: $(EQUIV_INPUTS) $(EQUIV_NETLIST)
	mkdir -p $(EQUIV_BAD)/check
	python3 tools/equiv_fault.py $(EQUIV_NETLIST) $(EQUIV_BAD)/$(EQUIV_TOP).v
	$(EQUIV_JOB) --work $(EQUIV_BAD)/check --netlist $(EQUIV_BAD)/$(EQUIV_TOP).v
	$(call equiv_check,$(EQUIV_BAD)/check,$(EQUIV_BAD)/$(EQUIV_TOP).v); \
	    if [ "$${status:-0}" = 1 ]; then echo "equiv-selftest: the changed netlist was rejected"; \
	    else echo "equiv-selftest: expected exit 1 from the changed netlist"; exit 1; fi
