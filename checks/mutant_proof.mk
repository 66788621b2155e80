# EQUIVALENT MUTANTS
# Mutants 9, 25, 26, 27 and 29 of the draw over release 1.4's RTL change no output of their module under
# the conditions that the chip gives it, and the sign-off mutant run's bounded proof left them undecided.
# In the draw over release 2.0's RTL, 9 and 26 survive again as 10 and 27. Each is proved here by k-induction
# on a miter of the module and a mutated copy, which tests/proofs/mutant_proof.py makes from rtl/ at
# run time. Mutant 29's proof replaces the SRAM macro by a model whose output changes only at a read, and
# compares dout from the first read after reset, since the macro keeps its output word through a reset,
# and only until a scan shift, which loads the read enable from the chain.
# Every proof must end PASS, and a counterexample, an undecided proof, a time-out or a missing tool fails
# the target.
MUTANT_PROOF_DIR ?= build/mutant_proof
MUTANT_PROOF_TIMEOUT ?= 300
MUTANT_PROOF_FLAGS ?=
MUTANT_PROOF_NAMES := mutant9 mutant25 mutant26 mutant27 mutant29
MUTANT_PROOF_SCRIPT := tests/proofs/mutant_proof.py
MUTANT_PROOF_SOURCES := $(MUTANT_PROOF_SCRIPT) $(wildcard tests/proofs/*.sv tests/proofs/*.v) rtl/clock_gate.sv \
    rtl/synth_serial.sv rtl/carrier_nco.sv rtl/host_registers.sv rtl/peak_search.sv rtl/sram_1p_512x32.sv

.PHONY: mutant-proofs mutant-proofs-selftest

mutant-proofs: $(MUTANT_PROOF_SOURCES)
	@rm -rf $(MUTANT_PROOF_DIR)/proofs && mkdir -p $(MUTANT_PROOF_DIR)/proofs; \
	failed=0; \
	for name in $(MUTANT_PROOF_NAMES); do \
	    python3 $(MUTANT_PROOF_SCRIPT) $$name --out $(MUTANT_PROOF_DIR)/proofs --timeout $(MUTANT_PROOF_TIMEOUT) \
	        $(MUTANT_PROOF_FLAGS) || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "mutant-proofs: FAIL"; exit 1; fi; \
	echo "mutant-proofs: PASS, $(words $(MUTANT_PROOF_NAMES)) mutants proved equivalent"

# SELF-TEST
# The same flow on cases that do change an output, at least one for each miter, must end in a
# counterexample on outputs_equal:
#   selftest_serial_window     mutant 25 with start allowed outside a start window
#   selftest_nco_apply         the apply branch, not the srst branch, sets load_pending
#   selftest_host_serving      serving from the start branch stuck at 0
#   selftest_slot_free         mutant 9 with the slot inputs free while a search runs
#   selftest_sram_free_output  mutant 29 with a macro model that takes a new word at every edge
#   selftest_sram_from_reset   mutant 29 with dout compared before the first read after reset too
# Mutant 25's proof without its register invariants stays undecided, and must fail the runner, as
# must a time-out and a missing sby.
MUTANT_SELFTEST_DIR := $(MUTANT_PROOF_DIR)/selftest
MUTANT_SELFTEST_CAUGHT := selftest_serial_window selftest_nco_apply selftest_host_serving selftest_slot_free \
    selftest_sram_free_output selftest_sram_from_reset

# $(call mutant_proof_refused,LABEL,EXPECTED,OPTIONS): the undecided serial proof with OPTIONS must fail
# the runner with the message EXPECTED.
define mutant_proof_refused
log=$(MUTANT_SELFTEST_DIR)/$(1).log; \
if python3 $(MUTANT_PROOF_SCRIPT) selftest_serial_no_invariants --out $(MUTANT_SELFTEST_DIR)/$(1) $(3) \
        > $$log 2>&1; then \
    cat $$log; echo "mutant-proofs-selftest: FAIL, the $(1) case passed"; failed=1; \
elif grep -q '$(2)' $$log; then \
    echo "selftest_$(1): caught, $$(tail -1 $$log)"; \
else \
    cat $$log; echo "mutant-proofs-selftest: FAIL, the $(1) case failed without '$(2)'"; failed=1; \
fi
endef

mutant-proofs-selftest: $(MUTANT_PROOF_SOURCES)
	@rm -rf $(MUTANT_SELFTEST_DIR) && mkdir -p $(MUTANT_SELFTEST_DIR); \
	failed=0; \
	for name in $(MUTANT_SELFTEST_CAUGHT); do \
	    python3 $(MUTANT_PROOF_SCRIPT) $$name --out $(MUTANT_SELFTEST_DIR) --timeout $(MUTANT_PROOF_TIMEOUT) \
	        || failed=1; \
	done; \
	$(call mutant_proof_refused,unknown,proof ended UNKNOWN,--timeout $(MUTANT_PROOF_TIMEOUT)); \
	$(call mutant_proof_refused,timeout,proof ended TIMEOUT,--depth 400 --timeout 5); \
	$(call mutant_proof_refused,missing,no sby-missing on PATH,--sby sby-missing); \
	if [ $$failed -ne 0 ]; then echo "mutant-proofs-selftest: FAIL"; exit 1; fi; \
	echo "mutant-proofs-selftest: PASS, $(words $(MUTANT_SELFTEST_CAUGHT)) output changes, an undecided proof, a time-out and a missing tool failed"
