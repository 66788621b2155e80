# BOND PAD VIEWS
# The layout carries the project's bond pad, which pad/bondpad.py writes into build/pad. A
# layout with the platform's takes BOND_PAD=bondpad_70x70. Every own check that reads the layout takes the master's LEF, Liberty view, stream and model
# from here, also when its self-test calls its make include alone.
ifndef BOND_PAD_VIEWS
BOND_PAD_VIEWS := 1
BOND_PAD ?= pager_bondpad
ifeq ($(BOND_PAD),bondpad_70x70)
BOND_PAD_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
BOND_PAD_LIB ?= $(CURDIR)/views/bondpad_70x70.lib
BOND_PAD_GDS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
BOND_PAD_MODEL ?= tb/bondpad_70x70_model.sv
else
BOND_PAD_LEF ?= $(abspath $(or $(BUILD),build)/pad/$(BOND_PAD).lef)
BOND_PAD_LIB ?= $(abspath $(or $(BUILD),build)/pad/$(BOND_PAD).lib)
BOND_PAD_GDS ?= $(abspath $(or $(BUILD),build)/pad/$(BOND_PAD).gds)
BOND_PAD_MODEL ?= $(or $(BUILD),build)/pad/$(BOND_PAD)_model.sv
endif
endif
