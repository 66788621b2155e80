# ANTENNAS INTO THE PAD CELLS
# The I/O library's LEF gives no antenna figures, so neither the router's check nor the sign-off
# antenna check sees a long core net into an output pad's input. The kit's antenna deck runs on
# the final stream in a stricter form: a net counts as protected only by diffusion that joins it
# at or below the layer being checked, so a driver that only a higher metal reaches protects
# nothing. The form is a run-time copy of the kit's deck, edited by sed below; no file of the
# kit is kept in the repository. It takes about 20 minutes on one core for the chip.
ANTENNA_GDS ?= $(FLOW_RESULTS)/6_filled.gds
ANTENNA_DIR ?= $(BUILD)/antenna
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT = $(ANTENNA_DIR)/strict.drc
ANTENNA_NO_DIFFUSION = $(ANTENNA_DIR)/no_diffusion.drc
ANTENNA_TIMEOUT ?= 5400

.PHONY: antenna-check antenna-check-selftest

# The strict copy: the diode flag is never set, and a net's ratio is zero only where diffusion
# of over 0.16 um2 joins it at the layer checked.
$(ANTENNA_STRICT): $(ANTENNA_KIT_DECKS)/antenna.drc checks/antenna.mk
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@
	test "$$(grep -c 'area(d) > 0.16 ? 0 : area' $@)" = 1 || { echo "antenna-check: FAIL, the deck copy was not edited"; exit 1; }

# A probe copy that counts no diffusion at all, for the self-test: it shows that the deck reaches
# the gates behind a pad cell's input.
$(ANTENNA_NO_DIFFUSION): $(ANTENNA_STRICT)
	sed -e 's/area(d) > 0.16 ? 0 : area(#{var})/area(#{var})/' $< > $@
	test "$$(grep -c "put('#{ratio_name}', area(#{var}) / area)" $@)" = 1 \
	    || { echo "antenna-check: FAIL, the probe copy was not edited"; exit 1; }

antenna-check: $(ANTENNA_STRICT) checks/antenna_report.py
	@test -f $(ANTENNA_GDS) || { echo "antenna-check: FAIL, no stream $(ANTENNA_GDS)"; exit 1; }
	rm -f $(ANTENNA_DIR)/chip.lyrdb
	echo "antenna-check: $(ANTENNA_GDS) (sha256 $$(sha256sum $(ANTENNA_GDS) | cut -c1-16))"
	start=$$(date +%s); \
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_STRICT) -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=pager_chip \
	    -rd report=$(abspath $(ANTENNA_DIR))/chip.lyrdb > $(ANTENNA_DIR)/chip.log 2>&1 \
	    || { tail -5 $(ANTENNA_DIR)/chip.log; echo "antenna-check: FAIL, the deck did not end"; exit 1; }; \
	echo "antenna-check: deck ran $$(( $$(date +%s) - start )) s"
	python3 checks/antenna_report.py $(ANTENNA_DIR)/chip.lyrdb --label chip

# The self-test: an inverter input with a large plate and no driver must fail the strict deck, and
# an output pad's input with the same kind of plate must pass it (the pad cell's own diffusion)
# but fail the probe copy.
ANTENNA_SELFTEST_DIR = $(ANTENNA_DIR)/selftest
ANTENNA_KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

antenna-check-selftest: $(ANTENNA_STRICT) $(ANTENNA_NO_DIFFUSION) checks/antenna_report.py tests/cases/antenna_bad/make_case.py
	rm -rf $(ANTENNA_SELFTEST_DIR) && mkdir -p $(ANTENNA_SELFTEST_DIR)
	$(PYTHON_EXE) tests/cases/antenna_bad/make_case.py gate $(ANTENNA_KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(ANTENNA_SELFTEST_DIR)/gate.gds
	$(PYTHON_EXE) tests/cases/antenna_bad/make_case.py pad $(ANTENNA_KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
	    $(ANTENNA_SELFTEST_DIR)/pad.gds
	klayout -b -r $(ANTENNA_STRICT) -rd input=$(abspath $(ANTENNA_SELFTEST_DIR))/gate.gds -rd topcell=antenna_gate \
	    -rd report=$(abspath $(ANTENNA_SELFTEST_DIR))/gate.lyrdb > $(ANTENNA_SELFTEST_DIR)/gate.log 2>&1
	klayout -b -r $(ANTENNA_STRICT) -rd input=$(abspath $(ANTENNA_SELFTEST_DIR))/pad.gds -rd topcell=antenna_pad \
	    -rd report=$(abspath $(ANTENNA_SELFTEST_DIR))/pad.lyrdb > $(ANTENNA_SELFTEST_DIR)/pad.log 2>&1
	klayout -b -r $(ANTENNA_NO_DIFFUSION) -rd input=$(abspath $(ANTENNA_SELFTEST_DIR))/pad.gds -rd topcell=antenna_pad \
	    -rd report=$(abspath $(ANTENNA_SELFTEST_DIR))/pad_probe.lyrdb > $(ANTENNA_SELFTEST_DIR)/pad_probe.log 2>&1
	if python3 checks/antenna_report.py $(ANTENNA_SELFTEST_DIR)/gate.lyrdb --label gate; then \
	    echo "antenna-check-selftest: FAIL, the plate on the inverter input passed"; exit 1; fi
	python3 checks/antenna_report.py $(ANTENNA_SELFTEST_DIR)/pad.lyrdb --label pad \
	    || { echo "antenna-check-selftest: FAIL, the pad cell's input was not seen as protected"; exit 1; }
	python3 checks/antenna_report.py $(ANTENNA_SELFTEST_DIR)/pad_probe.lyrdb --label pad-probe --expect-markers \
	    || { echo "antenna-check-selftest: FAIL, the probe did not reach the gates behind the pad input"; exit 1; }
	@echo "antenna-check-selftest: PASS, the inverter's plate failed, the pad's input was protected and the probe reached its gates"
