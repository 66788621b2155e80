PAGER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PAGER_ROOT)/flow
FLOW_GENERATED ?= $(PAGER_ROOT)/build/flow/generated
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pager_chip
export DESIGN_NICKNAME = pager_chip

# SYNTHESIS
# The netlist and its constraints come from the synthesis step; the flow only copies them.
SYNTH_DIR ?= $(PAGER_ROOT)/build/synth
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/pager_chip.v
export SDC_FILE = $(SYNTH_DIR)/pager_chip.sdc

# LIBRARIES
SRAM_MACROS = \
    RM_IHPSG13_2P_512x32_c2_bm_bist \
    RM_IHPSG13_1P_256x64_c2_bm_bist \
    RM_IHPSG13_1P_512x16_c2_bm_bist \
    RM_IHPSG13_1P_512x32_c2_bm_bist

export CORNERS = slow fast
export SLOW_LIB_FILES = \
    $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = \
    $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = \
    $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)

# FLOORPLAN
# The core is square and sized for 56% utilization: the synthesized cells, with their
# flops counted as scan flops, and the macros over the core. The margin to the die edge
# holds the core ring (40 um), the pad row (180 um), the bond pads (70 um) and the seal
# ring offset (70 um).
export CORE_SIDE := 1610
DIE_MARGIN := 360
DIE_SIDE := $(shell echo "$(CORE_SIDE) + 2 * $(DIE_MARGIN)" | bc)
CORE_END := $(shell echo "$(DIE_MARGIN) + $(CORE_SIDE)" | bc)
export DIE_AREA := 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA := $(DIE_MARGIN) $(DIE_MARGIN) $(CORE_END) $(CORE_END)

# The bond pads are the project's own, drawn by pad/bondpad.py into build/pad.
export IO_BONDPAD_NAME = pager_bondpad
export ADDITIONAL_LEFS += $(PAGER_ROOT)/build/pad/pager_bondpad.lef
export ADDITIONAL_GDS += $(PAGER_ROOT)/build/pad/pager_bondpad.gds

export FOOTPRINT_TCL = $(FLOW_GENERATED)/pads.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_GENERATED)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/hooks/post_pdn.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The checks at the end of global placement read every mode's constraints again.
export PAGER_IMPL_SDC = $(PAGER_ROOT)/constraints/pager_chip.impl.sdc
# Pins that every sign-off mode holds by case analysis; the flow leaves them free.
export PAGER_STATIC_PINS = test_mode scan_en
export PAGER_MODE_SDCS = $(foreach mode,func shift mbist,$(PAGER_ROOT)/constraints/pager_chip.$(mode).sdc)

export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/hooks/pre_floorplan.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/hooks/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/hooks/post_detail_place.tcl

# CLOCK TREE
# The kit's Liberty allows a fanout of 8, on clock nets too. The tree builder's own
# options, which repeat these, come from the tools' make include as CTS_ARGS.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/hooks/post_cts.tcl
# The TDO branch and the SRAM clock advance change the tree, so the hook repairs
# timing after them instead of the tree step.
export SKIP_CTS_REPAIR_TIMING = 1

# TIMING REPAIR
# Hold into the SRAM inputs needs 0.1 ns beyond the flow's own estimate.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# ROUTING AND FILL
# Decap cells go into the gaps before detailed routing (the hook before it); placed after
# routing they break the kit's Metal1 spacing, so the fill after routing has none.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/hooks/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/hooks/post_detail_route.tcl
