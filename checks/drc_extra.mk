# THE KIT'S EXTRA DRC RULES
# The sign-off run leaves the kit's extra rules (its sg13g2_maximal deck) out for a design of
# over 10,000 cells. This runs them once on the filled stream; they take hours.
DRC_EXTRA_GDS ?= $(FLOW_RESULTS)/6_filled.gds
DRC_EXTRA_DIR ?= $(BUILD)/drc_extra
DRC_EXTRA_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DRC_EXTRA_TIMEOUT ?= 14400
DRC_EXTRA_THREADS ?= 4
DRC_EXTRA_RUN = klayout -b -r $(DRC_EXTRA_KIT)/tech/drc/rule_decks/sg13g2_maximal.drc -rd threads=$(DRC_EXTRA_THREADS) \
    -rd drc_json_default=$(DRC_EXTRA_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json \
    -rd drc_json=$(DRC_EXTRA_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json -rd run_mode=deep \
    -rd precheck_drc=false -rd disable_extra_rules=false -rd no_offgrid=false -rd no_angle=false \
    -rd no_recommended=false -rd tables=sg13g2_maximal

.PHONY: drc-extra drc-extra-selftest

drc-extra: checks/drc_report.py
	@test -f $(DRC_EXTRA_GDS) || { echo "drc-extra: FAIL, no stream $(DRC_EXTRA_GDS)"; exit 1; }
	rm -rf $(DRC_EXTRA_DIR) && mkdir -p $(DRC_EXTRA_DIR)
	echo "drc-extra: $(DRC_EXTRA_GDS) (sha256 $$(sha256sum $(DRC_EXTRA_GDS) | cut -c1-16))"
	start=$$(date +%s); \
	timeout $(DRC_EXTRA_TIMEOUT) $(DRC_EXTRA_RUN) -rd topcell=pager_chip -rd input=$(abspath $(DRC_EXTRA_GDS)) \
	    -rd report=$(abspath $(DRC_EXTRA_DIR))/extra.lyrdb -rd log=$(abspath $(DRC_EXTRA_DIR))/extra.log \
	    > $(DRC_EXTRA_DIR)/run.log 2>&1 \
	    || { tail -5 $(DRC_EXTRA_DIR)/run.log; echo "drc-extra: FAIL, the deck did not end"; exit 1; }; \
	echo "drc-extra: deck ran $$(( $$(date +%s) - start )) s"
	python3 checks/drc_report.py $(DRC_EXTRA_DIR)/extra.lyrdb $(DRC_EXTRA_DIR)/extra.log --label drc-extra

# The self-test runs the deck on the kit's inverter alone, which must pass, and beside a Metal2
# square under the extra rules' minimum area, which must fail.
drc-extra-selftest: checks/drc_report.py tests/cases/drc_bad/make_case.py
	rm -rf $(DRC_EXTRA_DIR)/selftest && mkdir -p $(DRC_EXTRA_DIR)/selftest
	$(PYTHON_EXE) tests/cases/drc_bad/make_case.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(DRC_EXTRA_DIR)/selftest
	for case in good bad; do \
	    $(DRC_EXTRA_RUN) -rd topcell=drc_$$case -rd input=$(abspath $(DRC_EXTRA_DIR))/selftest/$$case.gds \
	        -rd report=$(abspath $(DRC_EXTRA_DIR))/selftest/$$case.lyrdb -rd log=$(abspath $(DRC_EXTRA_DIR))/selftest/$$case.log \
	        > $(DRC_EXTRA_DIR)/selftest/$$case.run.log 2>&1 || exit 1; \
	done
	python3 checks/drc_report.py $(DRC_EXTRA_DIR)/selftest/good.lyrdb $(DRC_EXTRA_DIR)/selftest/good.log --label good \
	    || { echo "drc-extra-selftest: FAIL, the kit's inverter alone failed"; exit 1; }
	python3 checks/drc_report.py $(DRC_EXTRA_DIR)/selftest/bad.lyrdb $(DRC_EXTRA_DIR)/selftest/bad.log --label bad --expect-markers \
	    || { echo "drc-extra-selftest: FAIL, the fault was not found"; exit 1; }
	@echo "drc-extra-selftest: PASS, the inverter passed and the fault was found"
