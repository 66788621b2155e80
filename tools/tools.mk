# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/pager_chip.impl.sdc
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_RTL ?= $(if $(strip $(DESIGN_FILES)),$(DESIGN_FILES),$(wildcard rtl/*.sv))

$(SYNTH_DIR)/pager_chip.v $(SYNTH_DIR)/pager_chip.sdc &: tools/synth.tcl $(SYNTH_RTL) $(wildcard constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true

.PHONY: synth
synth: $(SYNTH_DIR)/pager_chip.v

# PLACE AND ROUTE
# The flow's OPENROAD_EXE: it takes OpenROAD's commands and the flow's scripts.
PNR_EXE ?= $(shell command -v laypnr)

# The tree builder spends skew on timing unless -max_skew bounds it; unbounded, the clk
# flops spread over 0.71 ns at the slow corner, and bounded at 0.3 ns over 0.27 ns with
# the same slack. The options replace the flow's cluster settings, so they are repeated.
PNR_CTS_ARGS ?= -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3

# EQUIVALENCE
EQUIV_EXE ?= eqcheck
