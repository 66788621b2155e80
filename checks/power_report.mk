# POWER REPORT
# IR drop and current density at the peak workload, from a whole sign-off run.
POWER_REPORT_RUN ?= $(BUILD)/signoff/full
POWER_REPORT_NAME ?= $(notdir $(POWER_REPORT_RUN))
POWER_REPORT_DIR ?= $(BUILD)/power_report/$(POWER_REPORT_NAME)

# The layout folder: empty takes the one that the run judged, named in its report.json.
# Either way the DEF must carry the hash that the run recorded.
POWER_REPORT_LAYOUT ?=
POWER_REPORT_LEFS ?= $(POWER_LEFS)

# FAST CORNER
# The run judges the grid at the typical corner only. The grid is analysed again at the
# fast corner with the run's activity and its parasitics of that corner, unless
# POWER_REPORT_FAST names a folder that holds such an analysis already.
POWER_REPORT_FAST ?=
POWER_REPORT_FAST_DIR = $(or $(POWER_REPORT_FAST),$(POWER_REPORT_DIR)/fast)
POWER_REPORT_FAST_SPEF = $(POWER_REPORT_RUN)/parasitics/$(POWER_FAST_CORNER).spef
POWER_REPORT_ACTIVITY = $(POWER_REPORT_RUN)/activity/activity.tcl

# The configuration of the run, for its [power] table and, after an ECO, its frozen start.
POWER_REPORT_CONFIG ?= $(SIGNOFF_CONFIG)

POWER_REPORT = $${PYTHON_EXE:-python3} checks/power_report.py --run $(POWER_REPORT_RUN) \
    --name $(POWER_REPORT_NAME) --out $(POWER_REPORT_DIR) --config $(POWER_REPORT_CONFIG) --design design.json \
    --tech-lef $(POWER_LIMITS_LEF) --supply $(POWER_VOLTAGE) --drop-limit-pct $(POWER_DROP_PCT) \
    --scale $(POWER_SCALE) --share $(POWER_SHARE) \
    --fast-corner $(POWER_FAST_CORNER) --fast-supply $(POWER_FAST_VOLTAGE) \
    $(if $(POWER_REPORT_LAYOUT),--def $(POWER_REPORT_LAYOUT)/6_final.def)

# The run's inputs are checked first, so that a missing file fails before the layout is read.
# The fast analysis notes the hashes of its inputs, which the report holds to the run's files.
.PHONY: power-report
power-report:
	rm -rf $(POWER_REPORT_DIR)
	mkdir -p $(POWER_REPORT_DIR)
	$(POWER_REPORT) --check-inputs $(POWER_REPORT_DIR)/layout.txt
	POWER_DEF=$$(cat $(POWER_REPORT_DIR)/layout.txt) POWER_OUT=$(POWER_REPORT_DIR)/shapes \
	    POWER_LEFS="$(POWER_REPORT_LEFS)" POWER_SHAPES_ONLY=1 \
	    openroad -no_init -exit -threads 4 checks/power_grid.tcl > $(POWER_REPORT_DIR)/shapes.log 2>&1 \
	    || { tail -20 $(POWER_REPORT_DIR)/shapes.log; echo "POWER REPORT FAIL: the grid's shapes were not written"; exit 1; }
	if [ -z "$(POWER_REPORT_FAST)" ]; then \
	    layout=$$(cat $(POWER_REPORT_DIR)/layout.txt); \
	    mkdir -p $(POWER_REPORT_FAST_DIR); \
	    for input in def=$$layout spef=$(POWER_REPORT_FAST_SPEF) activity=$(POWER_REPORT_ACTIVITY); do \
	        echo "$${input%%=*} $${input#*=} $$(sha256sum < $${input#*=} | cut -d' ' -f1)"; \
	    done > $(POWER_REPORT_FAST_DIR)/inputs.txt; \
	    POWER_DEF=$$layout POWER_OUT=$(POWER_REPORT_FAST_DIR) POWER_LEFS="$(POWER_REPORT_LEFS)" \
	        POWER_LIBS="$(POWER_FAST_LIBS)" POWER_SDC=constraints/pager_chip.func.sdc \
	        POWER_SPEF=$(POWER_REPORT_FAST_SPEF) POWER_ACTIVITY=$(POWER_REPORT_ACTIVITY) POWER_FALLBACK_ACTIVITY=0 \
	        POWER_TARGET_MW= POWER_VOLTAGE=$(POWER_FAST_VOLTAGE) POWER_TABLE=$(POWER_REPORT_FAST_DIR)/instances.tsv \
	        openroad -no_init -exit -threads 4 checks/power_grid.tcl > $(POWER_REPORT_FAST_DIR)/power_grid.log 2>&1 \
	        || { tail -20 $(POWER_REPORT_FAST_DIR)/power_grid.log; echo "POWER REPORT FAIL: the fast corner's analysis stopped"; exit 1; }; \
	fi
	$(POWER_REPORT) --shapes $(POWER_REPORT_DIR)/shapes --fast $(POWER_REPORT_FAST_DIR) --jobs 2

# COMMITTED COPY
# The report and its drop maps go to runs/ by this separate step, after a look at them.
.PHONY: power-report-copy
power-report-copy:
	test -f $(POWER_REPORT_DIR)/power-report-$(POWER_REPORT_NAME).txt
	mkdir -p runs/images
	cp $(POWER_REPORT_DIR)/power-report-$(POWER_REPORT_NAME).txt runs/
	cp $(POWER_REPORT_DIR)/power-report-$(POWER_REPORT_NAME)-*.png runs/images/

# SELF-TEST
# Small sign-off runs with one fault each go through the whole target, each with a fast
# corner's analysis of its own. Each must end as expected, a failing one for the reason
# given, so that a crash never counts as a fault found.
POWER_REPORT_CASES = $(BUILD)/power_report/selftest

.PHONY: power-report-selftest
power-report-selftest:
	rm -rf $(POWER_REPORT_CASES)
	$${PYTHON_EXE:-python3} tests/cases/power_bad/make_report_runs.py $(POWER_REPORT_CASES)
	status=0; \
	while read -r case want reason; do \
	    code=0; \
	    $(MAKE) --no-print-directory power-report POWER_REPORT_RUN=$(POWER_REPORT_CASES)/$$case \
	        POWER_REPORT_NAME=$$case POWER_REPORT_DIR=$(POWER_REPORT_CASES)/$$case/report \
	        POWER_REPORT_FAST=$(POWER_REPORT_CASES)/$$case/fast \
	        POWER_REPORT_LEFS=$(firstword $(POWER_LEFS)) > $(POWER_REPORT_CASES)/$$case.log 2>&1 || code=$$?; \
	    if [[ ($$want == pass && $$code == 0) || ($$want == fail && $$code != 0) ]] \
	        && grep -q -- "$$reason" $(POWER_REPORT_CASES)/$$case.log; then \
	        echo "ok    $$case"; \
	    else \
	        echo "WRONG $$case: exit $$code, expected to $$want ($$reason)"; \
	        tail -5 $(POWER_REPORT_CASES)/$$case.log; \
	        status=1; \
	    fi; \
	done < $(POWER_REPORT_CASES)/cases.txt; \
	exit $$status
