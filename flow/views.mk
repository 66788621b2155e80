# HAND-OFF VIEWS AND PINOUT
# The views of the signed-off layout for an integrator, and the generated pinout.
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_SPEF ?= $(BUILD)/signoff/full/parasitics
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_DEF = $(VIEWS_RESULTS)/6_final.def
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift mbist

include pad/bondpad_views.mk
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# LIBRARIES
# Cell, pad, SRAM and bond pad views of each sign-off corner. The SRAM views name their
# own temperature at the fast corner.
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
    RM_IHPSG13_1P_512x32_c2_bm_bist
VIEWS_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
    $(BOND_PAD_LEF) $(VIEWS_SRAMS:%=$(KIT_LIB)/sg13g2_sram/lef/%.lef)
views_libs = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_$(2).lib \
    $(VIEWS_SRAMS:%=$(KIT_LIB)/sg13g2_sram/lib/%_$(3).lib) $(BOND_PAD_LIB)
VIEWS_LIBS_slow_1p08V_125C = $(call views_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
VIEWS_LIBS_typ_1p20V_25C = $(call views_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
VIEWS_LIBS_fast_1p32V_m40C = $(call views_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

VIEWS_FILES = $(VIEWS_DIR)/pager_chip.gds $(VIEWS_DIR)/pager_chip.lef \
    $(VIEWS_DIR)/pager_chip.v $(VIEWS_DIR)/pager_chip_physical.v \
    $(VIEWS_CORNERS:%=$(VIEWS_DIR)/pager_chip_%.lib) \
    $(VIEWS_CORNERS:%=$(VIEWS_DIR)/pager_chip_%.spef) \
    $(VIEWS_MODES:%=$(VIEWS_DIR)/pager_chip_%.sdc)

.PHONY: views
views: $(VIEWS_FILES)
	cp $(VIEWS_SOURCE) $(VIEWS_DIR)/sources.txt
	ls -l $(VIEWS_FILES)

# The views follow the layout, parasitics and bond pad that they are written from. This
# file changes when any of them does, so that the views are written again.
VIEWS_SOURCE = $(VIEWS_WORK)/sources.txt

$(VIEWS_SOURCE): views-force
	mkdir -p $(VIEWS_WORK)
	printf 'layout %s\nparasitics %s\nbond pad %s\n' $(abspath $(VIEWS_RESULTS)) $(abspath $(VIEWS_SPEF)) \
	    $(abspath $(BOND_PAD_LEF)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views-force:

# The router's sessions. Each writes to a temporary name, so a failed one leaves no view.
VIEWS_SESSION = VIEWS_DEF=$(VIEWS_DEF) VIEWS_LEFS="$(VIEWS_LEFS)" $(PNR_EXE) -no_init -exit flow/views.tcl

# STREAM
$(VIEWS_DIR)/pager_chip.gds: $(VIEWS_RESULTS)/6_filled.gds $(VIEWS_SOURCE)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ABSTRACT
$(VIEWS_DIR)/pager_chip.lef: $(VIEWS_DEF) $(VIEWS_SOURCE) $(BOND_PAD_LEF) flow/views.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_STEP=abstract VIEWS_LIBS= VIEWS_OUT=$@.part $(VIEWS_SESSION) > $(VIEWS_WORK)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	mv $@.part $@

# NETLISTS
$(VIEWS_DIR)/pager_chip.v $(VIEWS_DIR)/pager_chip_physical.v &: $(VIEWS_DEF) $(VIEWS_SOURCE) $(BOND_PAD_LEF) \
    flow/views.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_STEP=netlist VIEWS_LIBS= VIEWS_OUT=$(VIEWS_DIR)/pager_chip.v.part \
	    VIEWS_PHYSICAL_OUT=$(VIEWS_DIR)/pager_chip_physical.v.part $(VIEWS_SESSION) > $(VIEWS_WORK)/netlist.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/netlist.log; exit 1; }
	mv $(VIEWS_DIR)/pager_chip.v.part $(VIEWS_DIR)/pager_chip.v
	mv $(VIEWS_DIR)/pager_chip_physical.v.part $(VIEWS_DIR)/pager_chip_physical.v

# PARASITICS
# The sign-off run's extraction, one file a corner.
$(VIEWS_DIR)/pager_chip_%.spef: $(VIEWS_SPEF)/%.spef $(VIEWS_SOURCE)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# CONSTRAINTS
# Each mode's file with the common constraints put in place of the line that sources
# them, so that it reads from any folder.
$(VIEWS_DIR)/pager_chip_%.sdc: constraints/pager_chip.%.sdc constraints/pager_chip.common.sdc
	mkdir -p $(VIEWS_DIR)
	sed -e '\|^source constraints/pager_chip.common.sdc$$|{r constraints/pager_chip.common.sdc' -e 'd}' $< > $@.part
	! grep -n '^ *source ' $@.part
	mv $@.part $@

# TIMING MODELS
# The model is timed in the func mode. The board's driver stays out of it, or every arc
# would count that cell's delay, which the integrator's own driver replaces.
VIEWS_MODEL_SDC = $(VIEWS_WORK)/model_func.sdc

$(VIEWS_MODEL_SDC): $(VIEWS_DIR)/pager_chip_func.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^ *set_driving_cell ' $< > $@

$(VIEWS_DIR)/pager_chip_%.lib: $(VIEWS_DEF) $(VIEWS_SOURCE) $(VIEWS_MODEL_SDC) $(VIEWS_SPEF)/%.spef \
    $(BOND_PAD_LEF) $(BOND_PAD_LIB) flow/views.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_STEP=timing VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	    VIEWS_SPEF=$(VIEWS_SPEF)/$*.spef VIEWS_OUT=$@.part $(VIEWS_SESSION) > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1; }
	mv $@.part $@

# CHECK OF THE VIEWS
# Each view is read once by the tool that an integrator would use: the timing models,
# netlist and constraints by sta, the abstract, the netlist with physical-only cells and
# the parasitics by openroad, the stream by KLayout. What they read is compared with
# the layout that the views were written from.
VIEWS_CHECK = python3 flow/views_check.py --def $(VIEWS_DEF) --lef $(VIEWS_LEFS) \
    --lib $(VIEWS_LIBS_slow_1p08V_125C) --threads 4

.PHONY: views-check views-check-selftest
views-check: views
	$(VIEWS_CHECK) --views $(VIEWS_DIR) --out $(BUILD)/views_check

# Every case breaks one view in a copy of the folder, and the check must fail on it.
views-check-selftest: views
	rm -rf $(BUILD)/views_check/selftest
	$(VIEWS_CHECK) --views $(VIEWS_DIR) --selftest $(BUILD)/views_check/selftest

# PINOUT
# The pinout of the integration notes, generated from the final layout, and its check
# against the floorplan script's pad order. Each bond pad is given by its passivation
# opening, taken from the stream of the master that the DEF names.
PINOUT_DEF ?= $(VIEWS_DEF)
PINOUT_RUN ?=
PINOUT_TABLE = doc/pinout.rst
PINOUT_LAYOUT = --def $(PINOUT_DEF) --lef $(PLATFORM_LEF)/sg13g2_io.lef $(BOND_PAD_LEF) --gds $(BOND_PAD_GDS)

.PHONY: pinout pinout-check pinout-check-selftest
pinout:
	python3 flow/pinout.py write $(PINOUT_LAYOUT) $(if $(PINOUT_RUN),--run $(PINOUT_RUN)) --table $(PINOUT_TABLE)

pinout-check:
	python3 flow/pinout.py check --table $(PINOUT_TABLE)

# Beside the broken tables, the self-test writes a table from the layout into its folder,
# which must pass, and fails the writer on streams without the bond pad's opening.
pinout-check-selftest:
	rm -rf $(BUILD)/pinout/selftest
	python3 flow/pinout.py selftest --table $(PINOUT_TABLE) $(PINOUT_LAYOUT) --out $(BUILD)/pinout/selftest
