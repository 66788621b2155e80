SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(CURDIR)
BUILD := build
SIGNOFF_CONFIG := signoff/pager_chip.toml
SIGNOFF_THREADS ?= 12

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include tools/reset_sim.mk
include checks/scan.mk
include checks/netlist_sim.mk
include checks/power.mk
include checks/power_mbist.mk
include checks/clock.mk
include checks/timed_sim.mk
include checks/power_report.mk
include flow/views.mk
include checks/antenna.mk
include checks/gate_check.mk
include checks/drc_extra.mk
include checks/drc_main.mk
include checks/mutant_proof.mk
include checks/spare.mk
include pad/pad.mk

UNIT_TESTS := $(notdir $(patsubst %/run.sh,%,$(wildcard tests/unit/*/run.sh)))

.PHONY: ci unit model-test bench bench-mutants early cell-count signoff signoff-own clean $(UNIT_TESTS:%=unit-%)

# UNIT TESTS
unit: $(UNIT_TESTS:%=unit-%) model-test

$(UNIT_TESTS:%=unit-%): unit-%:
	tests/unit/$*/run.sh

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/unit/model

# SIGN-OFF GROUPS
# Each partial run has its own folder, since a run empties the folder it writes. The configuration
# reads the bond pad's model, which pad/bondpad.py writes.
bench: $(PAD_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

bench-mutants: $(PAD_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/mutants

early: flow-global-place $(PAD_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

cell-count: $(SYNTH_DIR)/pager_chip.v
	python3 checks/cell_count.py $(SYNTH_DIR)/pager_chip.v --report $(BUILD)/cell_count/report.txt
	python3 checks/cell_count.py --selftest $(BUILD)/cell_count/selftest

# LANDING CHECKS
# Source checks first, then the layout through global placement and the checks that read it, and last
# the bond pad's trial stream.
ci: unit bench-mutants mutant-proofs mutant-proofs-selftest cell-count floorplan-check floorplan-check-selftest equiv \
    equiv-selftest early drc-floorplan drc-main-selftest pad-trial pad-trial-selftest

# FULL SIGN-OFF
# The sign-off command judges the routed chip; the project's own checks cover what it does not measure.
signoff-own: reset-sim reset-sim-selftest scan-sim scan-sim-selftest tap-sim tap-sim-selftest mbist-sim mbist-sim-selftest \
    tap-sim-timed tap-sim-timed-selftest mbist-sim-timed mbist-sim-timed-selftest gate-check gate-check-selftest \
    em-check tm2-check power-unit power-mbist power-report power-report-selftest \
    clock-report clock-report-selftest utilization utilization-selftest antenna-check-selftest \
    views-check views-check-selftest pinout-check pinout-check-selftest mutant-proofs mutant-proofs-selftest \
    spare-check spare-check-selftest em-neck-selftest drc-main-selftest

# The own checks read the layout under OWN_RESULTS, and the EM check the currents that
# the sign-off run's IR analysis wrote. Every step runs even after a failure.
OWN_RESULTS ?= $(FLOW_RESULTS)
SIGNOFF_FULL ?= $(BUILD)/signoff/full
OWN_SETTINGS = SCAN_FLOW_RESULTS=$(OWN_RESULTS) NETLIST_SIM_RESULTS=$(OWN_RESULTS) LAYOUT_RESULTS=$(OWN_RESULTS) \
    POWER_RESULTS=$(OWN_RESULTS) RESET_NETLIST=$(OWN_RESULTS)/6_final.v EM_CURRENT_DIR=$(SIGNOFF_FULL)/ir \
    TIMED_SIM_RESULTS=$(OWN_RESULTS) TIMED_SIM_SPEF_DIR=$(SIGNOFF_FULL)/parasitics \
    GATE_CHECK_NETLIST=$(OWN_RESULTS)/6_final.v POWER_REPORT_RUN=$(SIGNOFF_FULL) \
    VIEWS_RESULTS=$(OWN_RESULTS) VIEWS_SPEF=$(SIGNOFF_FULL)/parasitics SPARE_RESULTS=$(OWN_RESULTS)

# Extra flags of the whole sign-off run, such as --record or --release.
SIGNOFF_FLAGS ?=

# The kit's extra DRC rules, its main deck with the kit's cells as drawn and the strict antenna
# deck read only the stream, so they run beside the sign-off run; every own check follows on the
# same layout.
DRC_EXTRA_SIGNOFF_DIR = $(BUILD)/drc_extra_signoff
DRC_EXTRA_SIGNOFF_THREADS ?= 3

signoff:
	$(MAKE) flow-final
	$(MAKE) flow-gds
	mkdir -p $(ANTENNA_DIR) $(DRC_EXTRA_SIGNOFF_DIR)
	status=0; \
	$(MAKE) --no-print-directory drc-extra DRC_EXTRA_GDS=$(OWN_RESULTS)/6_filled.gds DRC_EXTRA_DIR=$(DRC_EXTRA_SIGNOFF_DIR) \
	    DRC_EXTRA_THREADS=$(DRC_EXTRA_SIGNOFF_THREADS) > $(BUILD)/drc_extra_signoff.log 2>&1 & \
	extra=$$!; \
	$(MAKE) --no-print-directory antenna-check ANTENNA_GDS=$(OWN_RESULTS)/6_filled.gds > $(ANTENNA_DIR)/run.log 2>&1 & \
	antenna=$$!; \
	$(MAKE) --no-print-directory drc-main DRC_MAIN_GDS=$(OWN_RESULTS)/6_filled.gds > $(BUILD)/drc_main_signoff.log 2>&1 & \
	main=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(OWN_RESULTS) --out $(SIGNOFF_FULL) $(SIGNOFF_FLAGS) || status=1; \
	wait $$antenna || status=1; \
	cat $(ANTENNA_DIR)/run.log; \
	$(MAKE) own-checks || status=1; \
	wait $$main || status=1; \
	cat $(BUILD)/drc_main_signoff.log; \
	wait $$extra || status=1; \
	cat $(BUILD)/drc_extra_signoff.log; \
	exit $$status

# Every own check on the layout under OWN_RESULTS and the whole run in SIGNOFF_FULL, for
# instance on a frozen copy: make own-checks OWN_RESULTS=build/copy SIGNOFF_FULL=build/signoff/run
.PHONY: own-checks
own-checks:
	$(MAKE) -k signoff-own $(OWN_SETTINGS)

# Power by group, unit and register bank of a whole run, against another run if given:
# make power-table POWER_TABLE_RUN=build/signoff/full POWER_TABLE_NAME=NAME POWER_TABLE_BEFORE=DIR POWER_TABLE_BEFORE_NAME=NAME
POWER_TABLE_RUN ?= $(SIGNOFF_FULL)
POWER_TABLE_NAME ?= $(notdir $(POWER_TABLE_RUN))
POWER_TABLE_BEFORE ?=
POWER_TABLE_BEFORE_NAME ?= $(notdir $(POWER_TABLE_BEFORE))
POWER_TABLE_BANKS ?= 40

.PHONY: power-table
power-table:
	python3 checks/power_table.py $(POWER_TABLE_RUN) --name $(POWER_TABLE_NAME) --banks $(POWER_TABLE_BANKS) \
	    $(if $(POWER_TABLE_BEFORE),--before $(POWER_TABLE_BEFORE) --before-name $(POWER_TABLE_BEFORE_NAME))

clean:
	rm -rf $(BUILD)/*
