# BOND PAD
# pager_bondpad's stream, abstract, netlist, Liberty view and model all come from one script.
PAD_DIR := $(BUILD)/pad
PAD_VIEWS := $(addprefix $(PAD_DIR)/pager_bondpad,.gds .lef .sp .lib _model.sv .json)
PAD_GDS := $(PAD_DIR)/pager_bondpad.gds
PAD_LEF := $(PAD_DIR)/pager_bondpad.lef
PAD_IO_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds
PAD_PLATFORM_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
PAD_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: pad-views pad-trial pad-trial-selftest

$(PAD_VIEWS) &: pad/bondpad.py
	python3 pad/bondpad.py --out $(PAD_DIR)

pad-views: $(PAD_VIEWS)

# TRIAL STREAM
# Every kind of pad-row cell of the ring on a bond pad, inside a seal ring, through the
# kit's main deck (recommended rules on) and its extra deck. The check counts every marker
# that touches a bond pad; the kit's pad cells have a few of their own, which it lists.
PAD_TRIAL_DIR = $(PAD_DIR)/trial
PAD_MAIN_DECK = klayout -b -r $(PAD_KLAYOUT)/tech/drc/ihp-sg13g2.drc -rd run_mode=flat -rd no_recommended=false \
    -rd threads=2 -rd topcell=pad_trial
PAD_EXTRA_DECK = $(DRC_EXTRA_RUN) -rd topcell=pad_trial

$(PAD_DIR)/seal.gds:
	mkdir -p $(PAD_DIR)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PAD_KLAYOUT) klayout -n sg13g2 -zz -r $(PAD_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=500 -rd height=900 -rd output=$(CURDIR)/$@ > $(PAD_DIR)/seal.log 2>&1

# $(call pad_trial,NAME,PAD GDS,PAD CELL,CHECK FLAGS)
define pad_trial
	rm -rf $(PAD_TRIAL_DIR)/$(1) && mkdir -p $(PAD_TRIAL_DIR)/$(1)
	python3 pad/trial.py --io $(PAD_IO_GDS) --pad $(2) --cell $(3) --seal $(PAD_DIR)/seal.gds \
	    --output $(PAD_TRIAL_DIR)/$(1)/trial.gds
	cd $(PAD_TRIAL_DIR)/$(1) && \
	$(PAD_MAIN_DECK) -rd input=$$PWD/trial.gds -rd report=$$PWD/main.lyrdb > main.log 2>&1 & \
	main_job=$$!; extra=0; main=0; \
	cd $(PAD_TRIAL_DIR)/$(1) && \
	$(PAD_EXTRA_DECK) -rd input=$$PWD/trial.gds -rd report=$$PWD/extra.lyrdb -rd log=$$PWD/extra.log \
	    > extra.run.log 2>&1 || extra=$$?; \
	wait $$main_job || main=$$?; \
	test $$main -eq 0 -a $$extra -eq 0 || { echo "pad-trial: FAIL, a deck stopped (main $$main, extra $$extra)"; exit 1; }
	python3 pad/trial_report.py --gds $(PAD_TRIAL_DIR)/$(1)/trial.gds --cell $(3) \
	    --deck main $(PAD_TRIAL_DIR)/$(1)/main.lyrdb $(PAD_TRIAL_DIR)/$(1)/main.log \
	    --deck extra $(PAD_TRIAL_DIR)/$(1)/extra.lyrdb $(PAD_TRIAL_DIR)/$(1)/extra.log $(4)
endef

pad-trial: $(PAD_VIEWS) $(PAD_DIR)/seal.gds
	$(call pad_trial,pager_bondpad,$(PAD_GDS),pager_bondpad,)

# The platform's bond pad must fail the same trial on its TopVia2 under the opening, its
# opening near the pad cell's Activ and its short metal exits.
pad-trial-selftest: $(PAD_DIR)/seal.gds
	$(call pad_trial,bondpad_70x70,$(PAD_PLATFORM_GDS),bondpad_70x70,--expect Pad.kR Pad.d1R Pad.fR_M2 Pad.fR_TM2)

# CAPACITANCE
# The pad extracted by the kit's rules for Magic, with full floating sheets in place of any fill
# that the stream can put in its box, against the platform pad.
.PHONY: pad-capacitance
pad-capacitance: $(PAD_VIEWS)
	python3 pad/capacitance.py --pad $(PAD_DIR)

# CLOSE-UP
# A signal pad (adc_q[0]) and a core supply pad (VDD) on the south side with their pad cells.
PAD_CLOSEUP_GDS ?= $(FILLED_GDS)
PAD_CLOSEUP_PNG ?= doc/images/bondpad_closeup.png

.PHONY: pad-closeup
pad-closeup:
	@test -f $(PAD_CLOSEUP_GDS) || { echo "pad-closeup: no stream $(PAD_CLOSEUP_GDS)"; exit 1; }
	QT_QPA_PLATFORM=offscreen python3 pad/closeup.py --gds $(PAD_CLOSEUP_GDS) --box 725 60 915 330 \
	    --output $(PAD_CLOSEUP_PNG) --width 560
