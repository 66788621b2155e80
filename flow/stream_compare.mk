# STREAM COMPARISON
# Release 1.4 may change metal, via, passivation and dfpad inside the 60 bond pad boxes only,
# and every other layer of release 1.3's filled stream must stay as it was.
STREAM_COMPARE_REFERENCE ?= $(ECO_IRQ_FILLED_GDS)
STREAM_COMPARE_COMPARED ?= $(REVISION_FILLED_GDS)
STREAM_COMPARE_DIR ?= $(BUILD)/stream_compare
STREAM_COMPARE_THREADS ?= 4
STREAM_COMPARE_NAMED = test -n "$(STREAM_COMPARE_COMPARED)" \
    || { echo "$@: FAIL, STREAM_COMPARE_COMPARED names no stream"; exit 1; }

.PHONY: stream-compare stream-compare-selftest

stream-compare: flow/stream_compare.py $(STREAM_COMPARE_REFERENCE) $(STREAM_COMPARE_COMPARED)
	@$(STREAM_COMPARE_NAMED)
	python3 flow/stream_compare.py $(STREAM_COMPARE_REFERENCE) $(STREAM_COMPARE_COMPARED) \
	    --pad-cell pager_bondpad --old-pad-cell bondpad_70x70 --threads $(STREAM_COMPARE_THREADS) \
	    --report $(STREAM_COMPARE_DIR)/report.txt

# Copies of the compared stream with an Activ box or a passivation opening added outside the pads,
# or with one pad moved, must fail, and the pair itself must pass.
stream-compare-selftest: flow/stream_compare.py tests/cases/stream_compare_bad/make_cases.py \
    $(STREAM_COMPARE_REFERENCE) $(STREAM_COMPARE_COMPARED)
	@$(STREAM_COMPARE_NAMED)
	tests/cases/stream_compare_bad/run.sh $(STREAM_COMPARE_REFERENCE) $(STREAM_COMPARE_COMPARED) \
	    $(STREAM_COMPARE_DIR)/selftest
