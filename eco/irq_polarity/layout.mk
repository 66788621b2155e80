# ECO STAGE
# The ECO runs on release 1.2's routed database, rebuilt from this checkout, once the rebuild
# matches the routed DEF and the base layers that the release record gives. Its layout is the
# flow variant irq_polarity, and its stream is sealed and filled as the base one is.
ECO_IRQ_VARIANT := irq_polarity
ECO_IRQ_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pager_chip/$(ECO_IRQ_VARIANT)
ECO_IRQ_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/pager_chip/$(ECO_IRQ_VARIANT)
ECO_IRQ_RECORD := runs/release-1.2.rst
ECO_IRQ_FILL_DIR = $(FLOW_WORK)/objects/fill_$(ECO_IRQ_VARIANT)
ECO_IRQ_FILLED_GDS = $(ECO_IRQ_RESULTS)/6_filled.gds

.PHONY: eco-start-check eco-start-check-selftest eco-layout eco-gds eco-xor

eco-start-check: $(FILLED_GDS)
	python3 checks/eco_start.py --def $(FLOW_RESULTS)/6_final.def --gds $(FILLED_GDS) --record $(ECO_IRQ_RECORD)

eco-start-check-selftest: $(FILLED_GDS)
	tests/cases/eco_start_bad/run.sh $(FLOW_RESULTS)/6_final.def $(FILLED_GDS) $(ECO_IRQ_RECORD) \
	    $(BUILD)/eco/irq_polarity/start_selftest

$(ECO_IRQ_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_final.def $(FILLED_GDS) $(ECO_IRQ_RECORD) eco/irq_polarity/eco.tcl
	python3 checks/eco_start.py --def $(FLOW_RESULTS)/6_final.def --gds $(FILLED_GDS) --record $(ECO_IRQ_RECORD)
	rm -rf $(ECO_IRQ_RESULTS) $(ECO_IRQ_REPORTS)
	mkdir -p $(ECO_IRQ_RESULTS) $(ECO_IRQ_REPORTS)
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_IRQ_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/irq_polarity/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_START_ODB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc \
	    ECO_REPORT=$(CURDIR)/$(ECO_IRQ_REPORTS)/eco_changes.txt
	cat $(ECO_IRQ_REPORTS)/eco_changes.txt
	cp $(ECO_IRQ_RESULTS)/6_1_fill.sdc $(ECO_IRQ_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_IRQ_VARIANT) do-6_report
	# The placement and the scan chains are release 1.2's, which the own checks read beside the layout.
	cp $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/3_5_place_dp.def $(FLOW_RESULTS)/scan_chains.txt $(ECO_IRQ_RESULTS)/

eco-layout: $(ECO_IRQ_RESULTS)/6_final.def

$(ECO_IRQ_FILLED_GDS): $(ECO_IRQ_RESULTS)/6_final.def $(SEAL_RING_GDS) flow/gds_fill.py
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_IRQ_VARIANT) do-gds SEAL_GDS=$(CURDIR)/$(SEAL_RING_GDS)
	mkdir -p $(ECO_IRQ_FILL_DIR)
	printf '%s\n' $(FILL_LAYERS) | xargs -P $(FLOW_THREADS) -I LAYER \
	    python3 flow/gds_fill.py --input $(ECO_IRQ_RESULTS)/6_1_merged.gds --layer LAYER \
	    --output $(ECO_IRQ_FILL_DIR)/LAYER.gds
	python3 flow/gds_fill.py --input $(ECO_IRQ_RESULTS)/6_1_merged.gds --layer none \
	    --parts $(FILL_LAYERS:%=$(ECO_IRQ_FILL_DIR)/%.gds) --output $(ECO_IRQ_FILL_DIR)/filled.gds
	mv $(ECO_IRQ_FILL_DIR)/filled.gds $@

eco-gds: $(ECO_IRQ_FILLED_GDS)

# The base layers of the two streams must be equal, shape for shape.
eco-xor: $(FILLED_GDS) $(ECO_IRQ_FILLED_GDS)
	python3 flow/base_layers.py xor $(FILLED_GDS) $(ECO_IRQ_FILLED_GDS) --report $(BUILD)/eco/irq_polarity/xor.txt

# Setup and hold of the paths through the used spares, with the ECO sign-off run's extraction.
ECO_IRQ_PATHS_RUN ?= $(BUILD)/signoff/full_irq_polarity
ECO_IRQ_PATHS_SPEF_slow = $(ECO_IRQ_PATHS_RUN)/parasitics/slow_1p08V_125C.spef
ECO_IRQ_PATHS_SPEF_fast = $(ECO_IRQ_PATHS_RUN)/parasitics/fast_1p32V_m40C.spef
ECO_IRQ_PATHS_MARGIN ?= 0.0

.PHONY: eco-paths eco-paths-selftest
# $(call eco_irq_paths,CORNER)
define eco_irq_paths
ECO_PATHS_NETLIST=$(ECO_IRQ_RESULTS)/6_final.v ECO_PATHS_SDC=constraints/pager_chip.func.sdc \
ECO_PATHS_LIBS="$(TIMED_SIM_LIBS_$(1))" ECO_PATHS_SPEF=$(ECO_IRQ_PATHS_SPEF_$(1)) ECO_PATHS_PINS="$$pins" \
ECO_PATHS_CORNER=$(1) ECO_PATHS_MARGIN=$(ECO_IRQ_PATHS_MARGIN) sta -no_init -exit checks/eco_paths.tcl \
    > $(ECO_IRQ_REPORTS)/eco_paths_$(1).log 2>&1 || failed=1; \
grep '^eco_paths' $(ECO_IRQ_REPORTS)/eco_paths_$(1).log || failed=1; \
grep -q '^eco_paths $(1) worst' $(ECO_IRQ_REPORTS)/eco_paths_$(1).log || failed=1; \
! grep -qE '^eco_paths: (ERROR|FAIL)' $(ECO_IRQ_REPORTS)/eco_paths_$(1).log || failed=1;
endef

eco-paths:
	@test -f $(ECO_IRQ_REPORTS)/eco_changes.txt || { echo "eco-paths: FAIL, no $(ECO_IRQ_REPORTS)/eco_changes.txt"; exit 1; }
	@pins=$$(awk '$$1 == "connect" && $$2 ~ /^spare_/ && $$2 ~ /\/(X|Y)$$/ {print $$2} \
	    $$1 == "used" && $$3 ~ /sdf/ {print $$2 "/Q"}' $(ECO_IRQ_REPORTS)/eco_changes.txt); \
	test -n "$$pins" || { echo "eco-paths: FAIL, no used spare output in the ECO's changes"; exit 1; }; \
	failed=0; \
	$(call eco_irq_paths,slow) \
	$(call eco_irq_paths,fast) \
	if [ $$failed -ne 0 ]; then echo "eco-paths: FAIL"; exit 1; fi; \
	echo "eco-paths: PASS"

# A margin above every path's slack must fail.
eco-paths-selftest:
	if $(MAKE) --no-print-directory eco-paths ECO_IRQ_PATHS_MARGIN=100 > $(BUILD)/eco/irq_polarity/paths_margin.log 2>&1; then \
	    echo "eco-paths-selftest: FAIL, a margin of 100 ns passed"; exit 1; \
	fi
	grep -q 'a path through the ECO' $(BUILD)/eco/irq_polarity/paths_margin.log \
	    || { echo "eco-paths-selftest: FAIL, the margin was not the reason"; exit 1; }
	@echo "eco-paths-selftest: PASS, a margin above the paths' slack failed"
