# THE KIT'S MAIN DRC DECK WITH THE KIT'S CELLS IN PLACE
# Sign-off runs the kit's main deck with the kit's pad cells and SRAMs as black boxes: it checks
# their pins and the spacing of other metal to them, but not the shapes inside them. A shape of
# the project's that lands among a kit cell's own, such as a via array over a pad's rail where
# the pad has vias of its own, passes sign-off and breaks the kit's rules on the stream. These
# targets run the main deck on streams that hold the kit's cells as drawn, and allow no marker.
# The deck's off-grid rules are left out: they judge each shape alone, so they find nothing between
# a shape of the project's and a kit cell's; sign-off's drc runs them on the project's shapes, and
# in the kit's cells they mark 36 Metal1 pin shapes of the kit's own (sg13g2_Clamp_P15N15D in the
# 30 mA output pad, RM_IHPSG13_1P_BLDRV in the SRAMs).
DRC_MAIN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DRC_MAIN_THREADS ?= 4
DRC_MAIN_TIMEOUT ?= 7200
DRC_MAIN_RUN = klayout -b -r $(DRC_MAIN_KIT)/tech/drc/ihp-sg13g2.drc -rd no_offgrid=true

# $(call drc_main_deck,STREAM,TOP CELL,FOLDER,LABEL,FLAGS): runs the deck; the report is read after it.
define drc_main_deck
	@test -f $(1) || { echo "$(4): FAIL, no stream $(1)"; exit 1; }
	echo "$(4): $(1) (sha256 $$(sha256sum $(1) | cut -c1-16))"
	mkdir -p $(3) && start=$$(date +%s); \
	timeout $(DRC_MAIN_TIMEOUT) $(DRC_MAIN_RUN) $(5) -rd topcell=$(2) -rd input=$(abspath $(1)) \
	    -rd report=$(abspath $(3))/main.lyrdb -rd log=$(abspath $(3))/main.log > $(3)/run.log 2>&1 \
	    || { tail -5 $(3)/run.log; echo "$(4): FAIL, the deck did not end"; exit 1; }; \
	echo "$(4): deck ran $$(( $$(date +%s) - start )) s"
endef

.PHONY: drc-main drc-floorplan drc-main-selftest

# The whole sealed and filled stream.
DRC_MAIN_GDS ?= $(FLOW_RESULTS)/6_filled.gds
DRC_MAIN_DIR ?= $(BUILD)/drc_main

drc-main: checks/drc_report.py
	rm -rf $(DRC_MAIN_DIR) && mkdir -p $(DRC_MAIN_DIR)
	$(call drc_main_deck,$(DRC_MAIN_GDS),pager_chip,$(DRC_MAIN_DIR),drc-main,-rd threads=$(DRC_MAIN_THREADS))
	python3 checks/drc_report.py $(DRC_MAIN_DIR)/main.lyrdb $(DRC_MAIN_DIR)/main.log --label drc-main

# The placed layout before detailed placement, for the landing checks: the pad ring, the bond
# pads, the SRAMs and the power grid, streamed with the kit's cells and the flow's own stream
# script. Standard cells and signal nets are left out, since cells still overlap there.
# The stream script reads the cells' LEF files by paths relative to the DEF's folder, so the
# technology file is written for this folder, and it allows the empty SRAM cells that the
# platform names. Only the kit's pad cells and SRAMs draw on device
# layers in this stream, and nothing of the project's meets them there, so the deck's front-end
# tables are left out; drc-main runs them on the whole stream, cells as drawn.
DRC_FLOORPLAN_DEF ?= $(PLACED_DEF)
DRC_FLOORPLAN_DIR ?= $(BUILD)/drc_floorplan
DRC_FLOORPLAN_THREADS ?= 8

drc-floorplan: $(DRC_FLOORPLAN_DEF) checks/def_macros_only.py checks/drc_report.py
	rm -rf $(DRC_FLOORPLAN_DIR) && mkdir -p $(DRC_FLOORPLAN_DIR)
	python3 checks/def_macros_only.py $(DRC_FLOORPLAN_DEF) $(DRC_FLOORPLAN_DIR)/macros.def
	$(FLOW_MAKE) do-klayout_tech do-klayout OBJECTS_DIR=$(abspath $(DRC_FLOORPLAN_DIR)) \
	    RESULTS_DIR=$(abspath $(DRC_FLOORPLAN_DIR)) > $(DRC_FLOORPLAN_DIR)/tech.log 2>&1
	files="$$($(FLOW_MAKE) print-GDSOAS_FILES | sed -n 's/^GDSOAS_FILES: *//p')"; \
	empty="$$($(FLOW_MAKE) print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: *//p')"; \
	test -n "$$files" || { echo "drc-floorplan: FAIL, the flow names no cell streams"; exit 1; }; \
	GDS_ALLOW_EMPTY="$$empty" klayout -zz -rd design_name=pager_chip -rd in_def=$(abspath $(DRC_FLOORPLAN_DIR))/macros.def \
	    -rd in_files="$$files" -rd seal_file="" -rd out_file=$(abspath $(DRC_FLOORPLAN_DIR))/macros.gds \
	    -rd tech_file=$(abspath $(DRC_FLOORPLAN_DIR))/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(DRC_FLOORPLAN_DIR)/stream.log 2>&1 \
	    || { tail -5 $(DRC_FLOORPLAN_DIR)/stream.log; echo "drc-floorplan: FAIL, the stream was not written"; exit 1; }
	$(call drc_main_deck,$(DRC_FLOORPLAN_DIR)/macros.gds,pager_chip,$(DRC_FLOORPLAN_DIR),drc-floorplan,-rd no_feol=true -rd threads=$(DRC_FLOORPLAN_THREADS))
	python3 checks/drc_report.py $(DRC_FLOORPLAN_DIR)/main.lyrdb $(DRC_FLOORPLAN_DIR)/main.log --label drc-floorplan

# The kit's VDD pad alone must pass, and fail with a TopVia2 array of the project's drawn over
# its rail, among the pad's own vias.
DRC_MAIN_IO_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds

drc-main-selftest: checks/drc_report.py tests/cases/drc_main_bad/make_case.py
	rm -rf $(DRC_MAIN_DIR)/selftest && mkdir -p $(DRC_MAIN_DIR)/selftest
	$(PYTHON_EXE) tests/cases/drc_main_bad/make_case.py $(DRC_MAIN_IO_GDS) $(DRC_MAIN_DIR)/selftest
	$(call drc_main_deck,$(DRC_MAIN_DIR)/selftest/good.gds,drc_good,$(DRC_MAIN_DIR)/selftest/good,good,-rd threads=2)
	$(call drc_main_deck,$(DRC_MAIN_DIR)/selftest/bad.gds,drc_bad,$(DRC_MAIN_DIR)/selftest/bad,bad,-rd threads=2)
	python3 checks/drc_report.py $(DRC_MAIN_DIR)/selftest/good/main.lyrdb $(DRC_MAIN_DIR)/selftest/good/main.log \
	    --label good || { echo "drc-main-selftest: FAIL, the kit's VDD pad alone failed"; exit 1; }
	python3 checks/drc_report.py $(DRC_MAIN_DIR)/selftest/bad/main.lyrdb $(DRC_MAIN_DIR)/selftest/bad/main.log \
	    --label bad --expect-markers | tee $(DRC_MAIN_DIR)/selftest/bad/report.txt
	grep -q "^  TV2.a: " $(DRC_MAIN_DIR)/selftest/bad/report.txt && grep -q "^  TV2.b: " $(DRC_MAIN_DIR)/selftest/bad/report.txt \
	    || { echo "drc-main-selftest: FAIL, the deck did not report TV2.a and TV2.b on the via array"; exit 1; }
	@echo "drc-main-selftest: PASS, the VDD pad passed and the via array among its vias failed TV2.a and TV2.b"
