# The bench build takes its cell and memory models from the scan simulation.
ifeq ($(filter checks/scan.mk,$(MAKEFILE_LIST)),)
include checks/scan.mk
endif

ECO_IRQ_DIR := $(BUILD)/eco/irq_polarity
ECO_IRQ_SOURCE := $(ECO_IRQ_DIR)/src
ECO_IRQ_PATCH := eco/irq_polarity/irq_polarity.patch
ECO_IRQ_COPY := eco/irq_polarity/design_copy.py
ECO_IRQ_INPUTS := $(shell python3 $(ECO_IRQ_COPY) list)

.PHONY: eco-source eco-bench-selftest

# PATCHED COPY
# Release 1.2's sources stay as they are. The copy takes rtl/, tb/, model/ and every other file that
# design.json names, and its own design.json points into it; the locked test vectors are read where they
# stand. A hunk that needs fuzz or an offset fails too, since the patch was made against exactly these
# sources. design.json is written last, so a failed step leaves no target behind.
eco-source: $(ECO_IRQ_SOURCE)/design.json

$(ECO_IRQ_SOURCE)/design.json: $(ECO_IRQ_PATCH) $(ECO_IRQ_COPY) $(ECO_IRQ_INPUTS)
	@rm -rf $(ECO_IRQ_SOURCE) && mkdir -p $(ECO_IRQ_SOURCE)
	python3 $(ECO_IRQ_COPY) copy $(ECO_IRQ_SOURCE)
	@status=0; \
	patch -d $(ECO_IRQ_SOURCE) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    < $(ECO_IRQ_PATCH) > $(ECO_IRQ_DIR)/patch.log 2>&1 || status=$$?; \
	sed 's/^/eco-source: /' $(ECO_IRQ_DIR)/patch.log; \
	if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|fail|reversed|malformed|garbage' $(ECO_IRQ_DIR)/patch.log; then \
	    echo "eco-source: FAIL, $(ECO_IRQ_PATCH) does not apply cleanly"; exit 1; \
	fi
	python3 $(ECO_IRQ_COPY) design $(ECO_IRQ_SOURCE)
	@echo "eco-source: $(ECO_IRQ_SOURCE), patched with $(ECO_IRQ_PATCH)"

# SELF-TEST OF THE NEW BENCH CHECKS
# The patched bench on release 1.2's unpatched RTL, built as the sign-off bench is, in Verilator. The
# extended run must fail, and only with the messages of the new checks: the run's older checks still
# pass on that RTL. The build is at -O0, as in the gate check, since the bench compiles slowly otherwise.
ECO_IRQ_SELFTEST_DIR := $(ECO_IRQ_DIR)/selftest
ECO_IRQ_SELFTEST_RUN := spi_reset
ECO_IRQ_SELFTEST_TIMEOUT ?= 300
ECO_IRQ_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_IRQ_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_IRQ_SOURCE)/design.json"))["bench"]["files"]))')
ECO_IRQ_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN \
    --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 -MAKEFLAGS OPT_FAST=-O0 \
    --top-module pager_chip_tb

eco-bench-selftest: $(ECO_IRQ_SOURCE)/design.json $(SCAN_CELL_MODELS)
	@rm -rf $(ECO_IRQ_SELFTEST_DIR) && mkdir -p $(ECO_IRQ_SELFTEST_DIR)
	@grep -q irq_active_low $(ECO_IRQ_SOURCE)/rtl/host_registers.sv \
	    || { echo "eco-bench-selftest: FAIL, the patched copy has no irq_active_low"; exit 1; }
	@! grep -q irq_active_low rtl/host_registers.sv \
	    || { echo "eco-bench-selftest: FAIL, rtl/host_registers.sv already has irq_active_low"; exit 1; }
	@start=$$(date +%s); \
	$(ECO_IRQ_VERILATOR) -Mdir $(ECO_IRQ_SELFTEST_DIR)/build -o pager_chip_tb \
	    $(SCAN_MODELS) tb/bondpad_70x70_model.sv $(ECO_IRQ_RTL) $(ECO_IRQ_BENCH) > $(ECO_IRQ_SELFTEST_DIR)/build.log 2>&1 \
	    || { tail -20 $(ECO_IRQ_SELFTEST_DIR)/build.log; echo "eco-bench-selftest: FAIL, build"; exit 1; }; \
	echo "eco-bench-selftest: patched bench on the unpatched RTL, build $$(( $$(date +%s) - start )) s"
	@log=$(ECO_IRQ_SELFTEST_DIR)/$(ECO_IRQ_SELFTEST_RUN).log; \
	start=$$(date +%s); \
	status=0; \
	timeout $(ECO_IRQ_SELFTEST_TIMEOUT) $(ECO_IRQ_SELFTEST_DIR)/build/pager_chip_tb +test=$(ECO_IRQ_SELFTEST_RUN) \
	    +verilator+seed+1 > $$log 2>&1 || status=$$?; \
	echo "eco-bench-selftest: run $(ECO_IRQ_SELFTEST_RUN), exit $$status, $$(( $$(date +%s) - start )) s"; \
	grep -E 'ERROR|BENCH' $$log | head -8 | sed 's/^/eco-bench-selftest: /' || true; \
	new=$$(grep -c 'ERROR irq polarity: ' $$log) || true; \
	other=$$(grep 'ERROR' $$log | grep -vc 'ERROR irq polarity: ') || true; \
	if [ $$status -eq 124 ] || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "eco-bench-selftest: FAIL, the run did not end in BENCH FAIL (exit $$status)"; exit 1; \
	fi; \
	if [ "$$new" -eq 0 ] || [ "$$other" -ne 0 ]; then \
	    echo "eco-bench-selftest: FAIL, $$new errors of the new checks and $$other others"; exit 1; \
	fi; \
	echo "eco-bench-selftest: PASS, the unpatched RTL failed $$new new checks and no other"

# SYNTHESIS OF THE PATCHED COPY
# The ECO's equivalence checks compare its netlist with this one and with the patched RTL.
ECO_IRQ_SYNTH_DIR := $(ECO_IRQ_DIR)/synth

.PHONY: eco-synth eco-bench eco-mutant-proofs eco-mutant-survivors-selftest

eco-synth: $(ECO_IRQ_SOURCE)/design.json
	$(MAKE) --no-print-directory $(ECO_IRQ_SYNTH_DIR)/pager_chip.v SYNTH_DIR=$(ECO_IRQ_SYNTH_DIR) \
	    SYNTH_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_IRQ_SOURCE)/design.json"))["files"]))')"

# The patched bench on the patched RTL, as sign-off runs it.
eco-bench: $(ECO_IRQ_SOURCE)/design.json
	signoff run signoff/pager_chip_irq_polarity.toml --only lock,design,bench -j $(SIGNOFF_THREADS) \
	    --out $(BUILD)/signoff/eco_bench

# MUTANTS OF THE PATCHED RTL
# The five proofs run on the patched copy, and the main draw of the ECO's sign-off run may leave no
# survivor but those five.
ECO_IRQ_MUTANTS ?= $(BUILD)/signoff/full_irq_polarity/mutants/mutants.csv

eco-mutant-proofs: $(ECO_IRQ_SOURCE)/design.json $(MUTANT_PROOF_SOURCES)
	$(MAKE) --no-print-directory mutant-proofs MUTANT_PROOF_DIR=$(ECO_IRQ_DIR)/mutant_proof \
	    MUTANT_PROOF_FLAGS="--rtl $(ECO_IRQ_SOURCE)/rtl --proofs $(ECO_IRQ_SOURCE)/tests/proofs"
	python3 checks/mutant_survivors.py $(ECO_IRQ_MUTANTS)

eco-mutant-survivors-selftest:
	tests/cases/mutant_survivors_bad/run.sh
