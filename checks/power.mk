include pad/bondpad_views.mk

# LAYOUT UNDER CHECK
POWER_RESULTS ?= build/flow/results/ihp-sg13g2/pager_chip/base
POWER_DEF ?= $(POWER_RESULTS)/6_final.def
POWER_GDS ?= $(POWER_RESULTS)/6_filled.gds
POWER_SPEF ?= $(wildcard $(POWER_RESULTS)/6_final.spef)
POWER_DIR ?= build/power

# ACTIVITY
# A VCD or SAIF of the workload's search window only, from the bench on the final
# netlist. Without one, every pin toggles at the fallback rate and the core power is
# scaled to the plan's peak estimate; the report says so.
POWER_ACTIVITY ?=
POWER_SCOPE ?= pager_chip_tb/dut
POWER_FALLBACK_ACTIVITY ?= 0.2
POWER_TARGET_MW ?= $(if $(POWER_ACTIVITY),,60)

# LIMITS
# The specification's figures: currents at 1.25 times the peak power, 70% of the
# technology LEF's limit, and a drop of 1.6% at the peak itself.
POWER_VOLTAGE ?= 1.2
POWER_SCALE ?= 1.25
POWER_SHARE ?= 0.70
POWER_DROP_PCT ?= 1.6

# The currents that em-check reads: the project's own analysis, or the folder where
# the sign-off run's ir check wrote NET.current.csv.
EM_CURRENT_DIR ?= $(POWER_DIR)

# LIBRARIES
POWER_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MACROS := $(filter RM_IHPSG13_%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null))
POWER_LIMITS_LEF = $(POWER_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
POWER_LEFS = \
    $(POWER_PLATFORM)/lef/sg13g2_tech.lef \
    $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(POWER_PLATFORM)/lef/sg13g2_io.lef \
    $(BOND_PAD_LEF) \
    $(foreach macro,$(POWER_MACROS),$(POWER_KIT)/sg13g2_sram/lef/$(macro).lef)
POWER_LIBS = \
    $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(POWER_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(foreach macro,$(POWER_MACROS),$(POWER_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# The fast corner, where the current is highest. The SRAM views name their own temperature.
POWER_FAST_CORNER = fast_1p32V_m40C
POWER_FAST_VOLTAGE = 1.32
POWER_FAST_LIBS = \
    $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(POWER_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(foreach macro,$(POWER_MACROS),$(POWER_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

POWER_GRID_RUN = \
    POWER_DEF=$(POWER_DEF) POWER_OUT=$(POWER_DIR) POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" \
    POWER_SDC=constraints/pager_chip.func.sdc POWER_SPEF=$(POWER_SPEF) \
    POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SCOPE=$(POWER_SCOPE) \
    POWER_FALLBACK_ACTIVITY=$(POWER_FALLBACK_ACTIVITY) POWER_TARGET_MW=$(POWER_TARGET_MW) \
    POWER_VOLTAGE=$(POWER_VOLTAGE)

# BOND PAD NECK
# em-check judges the neck of the project's bond pad, on this stream, when the layout's DEF
# places pager_bondpad at its supply pads. A layout with the platform's bondpad_70x70 gets a
# line saying that the neck does not apply. EM_PAD_FORCE=1 judges the stream at the pads of
# such a layout all the same.
EM_PAD_GDS ?= build/pad/pager_bondpad.gds
EM_PAD_FORCE ?=

# CURRENT DENSITY
.PHONY: em-check
em-check:
	@test -f $(POWER_DEF) || { echo "EM FAIL: no layout at $(POWER_DEF)"; exit 1; }
	mkdir -p $(POWER_DIR)
	$(POWER_GRID_RUN) $(if $(filter $(POWER_DIR),$(EM_CURRENT_DIR)),,POWER_SHAPES_ONLY=1) \
	    openroad -no_init -exit -threads 4 checks/power_grid.tcl > $(POWER_DIR)/power_grid.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/power_grid.log; echo "EM FAIL: the grid analysis stopped"; exit 1; }
	python3 checks/em_check.py --tech-lef $(POWER_LIMITS_LEF) --shapes $(POWER_DIR) \
	    --scale $(POWER_SCALE) --share $(POWER_SHARE) --supply $(POWER_VOLTAGE) --drop-limit-pct $(POWER_DROP_PCT) \
	    --def $(POWER_DEF) --pad-gds $(EM_PAD_GDS) $(if $(EM_PAD_FORCE),--pad-force) \
	    --report $(POWER_DIR)/em_report.txt $(EM_CURRENT_DIR)/VDD.current.csv $(EM_CURRENT_DIR)/VSS.current.csv

# The neck must fail once when drawn too narrow and once when pinched, and pass as drawn.
EM_NECK_SELFTEST_DIR ?= build/em_neck_selftest

.PHONY: em-neck-selftest
em-neck-selftest:
	tests/cases/em_neck_bad/run.sh $(EM_NECK_SELFTEST_DIR) $(POWER_LIMITS_LEF)

# TOPMETAL2 SPACING
# The final GDS by default; TM2_LAYOUT may name the DEF before it is streamed.
TM2_LAYOUT ?= $(POWER_GDS)

.PHONY: tm2-check
tm2-check:
	mkdir -p $(POWER_DIR)
	$${PYTHON_EXE:-python3} checks/tm2_spacing.py --report $(POWER_DIR)/tm2_report.txt \
	    $(if $(filter %.def,$(TM2_LAYOUT)),--def $(TM2_LAYOUT) $(addprefix --lef ,$(POWER_LEFS)),--gds $(TM2_LAYOUT))

# UNIT TEST
.PHONY: power-unit
power-unit:
	tests/unit/power/run.sh
