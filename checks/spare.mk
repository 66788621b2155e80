# SPARE CELLS
# The routed layout's spares against those that the floorplan placed, which the layout
# after global placement still holds unchanged.
SPARE_RESULTS ?= $(FLOW_RESULTS)
SPARE_DIR = $(BUILD)/spare_check

.PHONY: spare-check spare-check-selftest
spare-check:
	python3 checks/spare_check.py --def $(SPARE_RESULTS)/6_final.def --placed $(SPARE_RESULTS)/3_3_place_gp.def \
	    --report $(SPARE_DIR)/report.txt

spare-check-selftest:
	tests/cases/spare_bad/run.sh $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/3_3_place_gp.def $(SPARE_DIR)/selftest
