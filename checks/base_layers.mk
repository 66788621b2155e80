# BASE LAYERS
# A metal-only ECO must leave every layer other than metal and via as it was. The digest is the
# fingerprint that a release record keeps; the XOR compares two streams shape by shape.
BASE_LAYERS_GDS ?= $(FLOW_RESULTS)/6_filled.gds
BASE_LAYERS_DIR ?= $(BUILD)/base_layers

.PHONY: base-layers-digest base-layers-selftest

base-layers-digest: flow/base_layers.py
	python3 flow/base_layers.py digest $(BASE_LAYERS_GDS) --summary $(BASE_LAYERS_DIR)/digest.txt

# Copies of the stream with one base shape, one cell, one cell's layout or one new layer changed
# must fail both; copies with metal added, or renamed and reordered, must pass both.
base-layers-selftest: flow/base_layers.py tests/cases/base_layers_bad/make_cases.py
	tests/cases/base_layers_bad/run.sh $(BASE_LAYERS_GDS) $(BASE_LAYERS_DIR)/selftest
