RESET_SIM_EXE ?= poppy
RESET_SIM_DIR ?= build/reset_sim
RESET_SIM_SEEDS ?= 1 2 3
RESET_NETLIST = $(if $(NETLIST),$(NETLIST),build/synth/pager_chip.v)
RESET_SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Registers and RAMs start unknown: no -initreg and no --x-initial.
RESET_SIM_RUN = $(RESET_SIM_EXE) sim -f tools/reset_sim.f --top reset_x_tb --threads 4

# One run per seed; the seed moves the phases of the three clocks.
# $(1) run folder, $(2) design files and options
define reset_sim_seeds
	@mkdir -p $(1)
	@for seed in $(RESET_SIM_SEEDS); do \
	    start=$$(date +%s.%N); \
	    status=0; \
	    $(RESET_SIM_RUN) $(2) --seed $$seed +seed=$$seed > $(1)/seed$$seed.log 2>&1 || status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}'); \
	    grep -v 'warning' $(1)/seed$$seed.log | grep -E 'after|status|RESET X|rror' | sed "s|^|$(1) seed $$seed: |" || true; \
	    echo "$(1) seed $$seed: exit $$status, $$seconds s"; \
	    if [ $$status -ne 0 ] || ! grep -q '^RESET X PASS' $(1)/seed$$seed.log; then \
	        echo "$(1) seed $$seed: FAIL"; exit 1; \
	    fi; \
	done
endef

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist reset-sim-selftest reset-sim-selftest-netlist

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl: tools/reset_sim.f tests/reset/reset_x_tb.sv $(RESET_SIM_RTL)
	$(call reset_sim_seeds,$(RESET_SIM_DIR)/rtl,$(RESET_SIM_RTL))

# The kit's cell models run without their specify blocks, so every cell is a zero-delay gate.
reset-sim-netlist: tools/reset_sim.f tests/reset/reset_x_tb.sv $(RESET_NETLIST)
	$(call reset_sim_seeds,$(RESET_SIM_DIR)/netlist,$(RESET_NETLIST) -nospecify)

# SELF-TESTS
# A copy of the RTL, or of the netlist, whose fe_rx_en pad register has no reset must fail.
RESET_SELFTEST_DIR := $(RESET_SIM_DIR)/selftest
RESET_SELFTEST_RTL := $(patsubst rtl/hop_controller.sv,$(RESET_SELFTEST_DIR)/hop_controller.sv,$(RESET_SIM_RTL))

reset-sim-selftest: tools/reset_sim.f tests/reset/reset_x_tb.sv tests/reset/drop_reset.py $(RESET_SIM_RTL)
	python3 tests/reset/drop_reset.py rtl rtl/hop_controller.sv $(RESET_SELFTEST_DIR)/hop_controller.sv
	if $(MAKE) --no-print-directory -f tools/reset_sim.mk reset-sim-rtl RESET_SIM_RTL="$(RESET_SELFTEST_RTL)" \
	        RESET_SIM_DIR=$(RESET_SELFTEST_DIR) RESET_SIM_SEEDS=1; then \
	    echo "reset-sim-selftest: FAIL, the register without reset was not seen"; exit 1; \
	fi
	grep -q 'fe_rx_en unknown' $(RESET_SELFTEST_DIR)/rtl/seed1.log \
	    || { echo "reset-sim-selftest: FAIL, the run failed for another reason"; exit 1; }
	@echo "reset-sim-selftest: PASS, the register without reset was caught"

reset-sim-selftest-netlist: tools/reset_sim.f tests/reset/reset_x_tb.sv tests/reset/drop_reset.py $(RESET_NETLIST)
	python3 tests/reset/drop_reset.py netlist $(RESET_NETLIST) $(RESET_SELFTEST_DIR)/pager_chip.v
	if $(MAKE) --no-print-directory -f tools/reset_sim.mk reset-sim-netlist NETLIST=$(RESET_SELFTEST_DIR)/pager_chip.v \
	        RESET_SIM_DIR=$(RESET_SELFTEST_DIR) RESET_SIM_SEEDS=1; then \
	    echo "reset-sim-selftest-netlist: FAIL, the register without reset was not seen"; exit 1; \
	fi
	grep -q 'fe_rx_en unknown' $(RESET_SELFTEST_DIR)/netlist/seed1.log \
	    || { echo "reset-sim-selftest-netlist: FAIL, the run failed for another reason"; exit 1; }
	@echo "reset-sim-selftest-netlist: PASS, the register without reset was caught"
