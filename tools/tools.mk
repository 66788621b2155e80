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
#
# Leaf buffers are sg13g2_buf_2 and clusters may span 100 um, so that most leaves fill up
# to the fanout limit of 8. With 60 um clusters of buf_4 leaves (release 1.0) there were
# 1,143 leaves at 5.9 sinks each, and the tree drew 13.15 mW; with these, 965 leaves at 6.8
# and 9.76 mW, for the same skew and slack.
PNR_CTS_ARGS ?= -sink_clustering_size 8 -sink_clustering_max_diameter 100 -sink_clustering_buffer sg13g2_buf_2 -max_skew 0.3

# EQUIVALENCE
EQUIV_EXE ?= eqcheck

# SIMULATION WITH DELAYS
# The simulator runs the routed netlist with one corner's SDF: negative check limits act, a
# violated check makes its register unknown, and every violation is written to a file.
TIMED_SIM_EXE ?= poppy
# $(1) argument file, $(2) top, $(3) min or max, $(4) scope of the SDF, $(5) SDF, $(6) violation file
TIMED_SIM_RUN = $(TIMED_SIM_EXE) sim -f $(1) --top $(2) --threads 4 +neg_tchk -tchk_xgen \
    -sdf $(3):$(4)=$(5) -tchk_report $(6)
# How the simulator reports, for checks/timed_sim.py: its annotation summary and the counts
# in it (the coverage counts only where an instance or path is left at its default), its
# violation summary, and the columns of its violation file (times in ps).
TIMED_SIM_ANNOTATION_LINE := ^\[sdf\] 
TIMED_SIM_ANNOTATION_COUNTS := matched \((?P<not_found>[0-9]+) not found, (?P<mismatch>[0-9]+) CELLTYPE mismatch\); \
    IOPATH (?P<iopath>[0-9]+) \((?P<iopath_applied>[0-9]+) applied\); \
    INTERCONNECT/PORT (?P<wires>[0-9]+) \((?P<wires_applied>[0-9]+) applied, (?P<unresolved>[0-9]+) unresolved\); \
    TIMINGCHECK (?P<checks>[0-9]+) \((?P<checks_applied>[0-9]+) applied\);.* parse errors (?P<parse_errors>[0-9]+); \
    [^;]*(; coverage: [^(]*\((?P<partial>[0-9]+) partial, (?P<not_annotated>[0-9]+) not, (?P<default_rows>[0-9]+) path rows at default\))?$$
TIMED_SIM_VIOLATION_LINE := ^\[tchk\] .* (?P<violations>[0-9]+) violation
TIMED_SIM_VIOLATION_COLUMNS := t instance cell check t_ref t_event limit short_by
TIMED_SIM_WARNING_LINE := ^[a-z]+: (warning|error):
