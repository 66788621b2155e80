# RELEASE 1.4: BOND PAD REVISION
# The revision runs on release 1.3's routed database, rebuilt from this checkout, once the
# rebuild matches the routed DEF and base layers that release 1.3's record gives. It swaps the
# master of the 60 bond pads and nothing else, then streams with pager_bondpad's GDS in place
# of the platform pad's, and seals and fills as releases 1.2 and 1.3 do.
REVISION_VARIANT := bondpad
REVISION_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pager_chip/$(REVISION_VARIANT)
REVISION_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/pager_chip/$(REVISION_VARIANT)
REVISION_RECORD := runs/release-1.3.rst
REVISION_FILL_DIR = $(FLOW_WORK)/objects/fill_$(REVISION_VARIANT)
REVISION_FILLED_GDS = $(REVISION_RESULTS)/6_filled.gds
REVISION_DIR := $(BUILD)/eco/bondpad

# The flow's own lists, with pager_bondpad added to the abstracts and put in place of the
# platform pad among the streams.
REVISION_FLOW_LIST = $(shell $(FLOW_MAKE) print-$(1) | sed -n 's/^$(1): //p')
REVISION_FLOW = $(FLOW_MAKE) FLOW_VARIANT=$(REVISION_VARIANT) \
    ADDITIONAL_LEFS="$(call REVISION_FLOW_LIST,ADDITIONAL_LEFS) $(CURDIR)/$(PAD_LEF)" \
    ADDITIONAL_GDS="$(subst $(PAD_PLATFORM_GDS),$(CURDIR)/$(PAD_GDS),$(call REVISION_FLOW_LIST,ADDITIONAL_GDS))"

.PHONY: revision-start-check revision-start-check-selftest revision-layout revision-gds

revision-start-check: $(ECO_IRQ_FILLED_GDS)
	python3 checks/eco_start.py --def $(ECO_IRQ_RESULTS)/6_final.def --gds $(ECO_IRQ_FILLED_GDS) \
	    --record $(REVISION_RECORD)

revision-start-check-selftest: $(ECO_IRQ_FILLED_GDS)
	tests/cases/eco_start_bad/run.sh $(ECO_IRQ_RESULTS)/6_final.def $(ECO_IRQ_FILLED_GDS) $(REVISION_RECORD) \
	    $(REVISION_DIR)/start_selftest

$(REVISION_RESULTS)/6_final.def: $(ECO_IRQ_RESULTS)/6_final.def $(ECO_IRQ_FILLED_GDS) $(REVISION_RECORD) \
    eco/bondpad/revision.tcl $(PAD_VIEWS)
	python3 checks/eco_start.py --def $(ECO_IRQ_RESULTS)/6_final.def --gds $(ECO_IRQ_FILLED_GDS) \
	    --record $(REVISION_RECORD)
	rm -rf $(REVISION_RESULTS) $(REVISION_REPORTS)
	mkdir -p $(REVISION_RESULTS) $(REVISION_REPORTS)
	$(REVISION_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/bondpad/revision.tcl RUN_LOG_NAME_STEM=revision \
	    REVISION_START_ODB=../$(ECO_IRQ_VARIANT)/6_final.odb REVISION_START_SDC=../$(ECO_IRQ_VARIANT)/6_final.sdc \
	    REVISION_PAD_LEF=$(CURDIR)/$(PAD_LEF) REVISION_OLD_PAD=bondpad_70x70 REVISION_NEW_PAD=pager_bondpad \
	    REVISION_PADS=60 REVISION_REPORT=$(CURDIR)/$(REVISION_REPORTS)/revision_changes.txt
	wc -l < $(REVISION_REPORTS)/revision_changes.txt
	cp $(REVISION_RESULTS)/6_1_fill.sdc $(REVISION_RESULTS)/6_final.sdc
	$(REVISION_FLOW) do-6_report
	# The placement and the scan chains are release 1.2's, which the own checks read beside the layout.
	cp $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/3_5_place_dp.def $(FLOW_RESULTS)/scan_chains.txt $(REVISION_RESULTS)/

revision-layout: $(REVISION_RESULTS)/6_final.def

$(REVISION_FILLED_GDS): $(REVISION_RESULTS)/6_final.def $(SEAL_RING_GDS) flow/gds_fill.py $(PAD_VIEWS)
	$(REVISION_FLOW) do-gds SEAL_GDS=$(CURDIR)/$(SEAL_RING_GDS)
	mkdir -p $(REVISION_FILL_DIR)
	printf '%s\n' $(FILL_LAYERS) | xargs -P $(FLOW_THREADS) -I LAYER \
	    python3 flow/gds_fill.py --input $(REVISION_RESULTS)/6_1_merged.gds --layer LAYER \
	    --output $(REVISION_FILL_DIR)/LAYER.gds
	python3 flow/gds_fill.py --input $(REVISION_RESULTS)/6_1_merged.gds --layer none \
	    --parts $(FILL_LAYERS:%=$(REVISION_FILL_DIR)/%.gds) --output $(REVISION_FILL_DIR)/filled.gds
	mv $(REVISION_FILL_DIR)/filled.gds $@

revision-gds: $(REVISION_FILLED_GDS)
