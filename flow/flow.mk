FLOW_WORK ?= build/flow
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pager_chip/base
FLOW_GENERATED = $(FLOW_WORK)/generated

# The synthesized netlist stands in for the flow's own synthesis. Its copies are
# marked old (-o), or the flow would synthesize again at every call. The flow's rules
# follow file dates only, so before every call flow/stages.py compares the content of
# each stage's inputs with what the saved databases were made from, and removes the
# databases from the first changed stage on; the call then redoes only those.
# The hook after the final report times the port nets without the bond pads' plates
# and records the commit that built the layout beside it.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    POST_FINAL_REPORT_TCL=$(CURDIR)/flow/hooks/post_final_report.tcl \
    WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
    SYNTH_DIR=$(CURDIR)/$(SYNTH_DIR) \
    FLOW_GENERATED=$(CURDIR)/$(FLOW_GENERATED) \
    OPENROAD_EXE=$(PNR_EXE) \
    CTS_ARGS="$(PNR_CTS_ARGS)" \
    NUM_CORES=$(FLOW_THREADS) \
    -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v \
    -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_GENERATED)/pads.tcl $(FLOW_GENERATED)/macros.tcl &: flow/floorplan.py
	python3 flow/floorplan.py --out $(FLOW_GENERATED)

$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc &: $(SYNTH_DIR)/pager_chip.v $(SYNTH_DIR)/pager_chip.sdc
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/pager_chip.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/pager_chip.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_STAGES = python3 flow/stages.py $(FLOW_RESULTS)

FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_GENERATED)/pads.tcl $(FLOW_GENERATED)/macros.tcl \
    build/pad/pager_bondpad.lef build/pad/pager_bondpad.gds

# STAGES
.PHONY: flow-floorplan flow-global-place flow-place flow-cts flow-route flow-final
flow-floorplan: $(FLOW_INPUTS)
	$(FLOW_STAGES)
	$(FLOW_MAKE) floorplan

# Global placement ends with the checks of constraints, macros and supplies, and
# leaves the placed layout as DEF for the other tools.
PLACED_DEF = $(FLOW_RESULTS)/3_3_place_gp.def

flow-global-place: $(FLOW_INPUTS)
	$(FLOW_STAGES)
	$(FLOW_MAKE) 3_3_place_gp

$(PLACED_DEF): $(FLOW_INPUTS)
	$(FLOW_STAGES)
	$(FLOW_MAKE) 3_3_place_gp

.PHONY: place
place: flow-global-place

flow-place: $(FLOW_INPUTS)
	$(FLOW_STAGES)
	$(FLOW_MAKE) place

flow-cts: $(FLOW_INPUTS)
	$(FLOW_STAGES)
	$(FLOW_MAKE) cts

flow-route: $(FLOW_INPUTS)
	$(FLOW_STAGES)
	$(FLOW_MAKE) route

flow-final: $(FLOW_INPUTS)
	$(FLOW_STAGES)
	$(FLOW_MAKE) finish

# CHECKS
FLOW_SETTINGS = CORE_AREA DIE_AREA CORE_SIDE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO
.PHONY: floorplan-check
floorplan-check: flow-global-place
	$(FLOW_MAKE) $(addprefix print-,$(FLOW_SETTINGS)) > $(FLOW_WORK)/settings.txt
	python3 checks/floorplan_check.py --def $(PLACED_DEF) --settings $(FLOW_WORK)/settings.txt \
	    --netlist $(FLOW_RESULTS)/3_3_place_gp.v --chain-lengths $(SCAN_CHAIN_LENGTHS) \
	    --lef $(BOND_PAD_LEF)

# The same on the legalized placement, where no cell may stand in a keep-out.
.PHONY: floorplan-check-placed
floorplan-check-placed: flow-place
	$(FLOW_MAKE) $(addprefix print-,$(FLOW_SETTINGS)) > $(FLOW_WORK)/settings.txt
	python3 checks/floorplan_check.py --def $(FLOW_RESULTS)/3_5_place_dp.def --legal --settings $(FLOW_WORK)/settings.txt \
	    --netlist $(FLOW_RESULTS)/3_5_place_dp.v --chain-lengths $(SCAN_CHAIN_LENGTHS) \
	    --lef $(BOND_PAD_LEF)

# The check must fail on layouts that each break one target.
.PHONY: floorplan-check-selftest
floorplan-check-selftest: flow-place
	$(FLOW_MAKE) $(addprefix print-,$(FLOW_SETTINGS)) > $(FLOW_WORK)/settings.txt
	tests/cases/floorplan_bad/run.sh $(FLOW_RESULTS)/3_5_place_dp.def $(FLOW_WORK)/settings.txt \
	    $(FLOW_RESULTS)/3_5_place_dp.v $(SCAN_CHAIN_LENGTHS) $(FLOW_WORK)/floorplan_bad $(BOND_PAD_LEF)

.PHONY: flow-clean
flow-clean:
	rm -rf $(FLOW_WORK)

# TIMING OF A STAGE
TIMING_STAGE ?= 3_place
.PHONY: flow-timing
flow-timing:
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE) \
	    TIMING_STAGE=$(TIMING_STAGE)

# GDS
# The kit's generator draws the seal ring to the die's size, and the ring joins the
# layout when it is streamed from the final DEF.
SEAL_RING_GDS = $(FLOW_WORK)/objects/sealring.gds
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(SEAL_RING_GDS): flow/config.mk
	mkdir -p $(dir $@)
	side=$$($(FLOW_MAKE) print-DIE_AREA | awk '/DIE_AREA/ {print $$NF}'); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	    -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$side -rd height=$$side -rd output=$(CURDIR)/$@

# The fill of each layer is drawn in a process of its own and then merged into the
# top cell, together with the seal ring. Activ and GatPoly fill stay off every cell.
# The sealed and filled stream is 6_filled.gds; the flow's own 6_final.gds has neither.
FILL_LAYERS = devices 8 10 30 50 67 126 134
FILL_DIR = $(FLOW_WORK)/objects/fill
FILLED_GDS = $(FLOW_RESULTS)/6_filled.gds

$(FILLED_GDS): $(FLOW_RESULTS)/6_final.def $(SEAL_RING_GDS) flow/gds_fill.py
	$(FLOW_MAKE) do-gds SEAL_GDS=$(CURDIR)/$(SEAL_RING_GDS)
	mkdir -p $(FILL_DIR)
	printf '%s\n' $(FILL_LAYERS) | xargs -P $(FLOW_THREADS) -I LAYER \
	    python3 flow/gds_fill.py --input $(FLOW_RESULTS)/6_1_merged.gds --layer LAYER \
	    --output $(FILL_DIR)/LAYER.gds
	python3 flow/gds_fill.py --input $(FLOW_RESULTS)/6_1_merged.gds --layer none \
	    --parts $(FILL_LAYERS:%=$(FILL_DIR)/%.gds) --output $(FILL_DIR)/filled.gds
	mv $(FILL_DIR)/filled.gds $@

.PHONY: flow-gds
flow-gds: $(FILLED_GDS)

$(FLOW_RESULTS)/6_final.def: $(FLOW_INPUTS)
	$(FLOW_STAGES)
	$(FLOW_MAKE) finish

# PICTURES
# The README's layout picture and the specification's floorplan by unit, both from the
# final DEF. The second is drawn from the DEF's coordinates, so that each unit gets its
# own colour and a line in the legend.
PICTURE_PNG ?= doc/images/layout.png
PICTURE_UNITS_PNG ?= doc/images/floorplan_units.png
PICTURE_DEF ?= $(FLOW_RESULTS)/6_final.def
PICTURE_RUN ?=

.PHONY: picture
picture:
	@test -f $(PICTURE_DEF) || { echo "picture: no layout $(PICTURE_DEF)"; exit 1; }
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    PICTURE_PAD_LEF=$(BOND_PAD_LEF) \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1 \
	    || { tail -5 $(FLOW_WORK)/picture.log; exit 1; }
	PICTURE_PAD_LEF=$(BOND_PAD_LEF) python3 flow/picture_units.py --def $(PICTURE_DEF) --out $(PICTURE_UNITS_PNG) $(if $(PICTURE_RUN),--run $(PICTURE_RUN))
