# Cayambe-ACQ physical flow: make synth | floorplan | pdn | place | check | ci
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.EXPORT_ALL_VARIABLES:

include flow/settings.mk

RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
TMPDIR = /tmp
LOGS = $(BUILD)/logs
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads $(THREADS) -exit
LOG_CHECK = python3 flow/check_log.py

# run a stage script with its output in the stage's log, and show the end of it on failure
define run
	@echo "$(1) -> $(LOGS)/$(basename $(notdir $(2))).log"
	@STAGE=$(basename $(notdir $(2))) $(1) $(2) > $(LOGS)/$(basename $(notdir $(2))).log 2>&1 || { tail -25 $(LOGS)/$(basename $(notdir $(2))).log; exit 1; }
endef

.PHONY: all ci model word-order function early signoff signoff-frozen kit synth floorplan pdn place check clean FORCE
all: place

# continuous integration: the flow through placement, with its checks

# A stage reruns only when its stamp changes. The stamp holds the hashes of the stage's input
# files and the values of its settings, and is rewritten only when that content differs.
define stamp
	@mkdir -p $(dir $@) $(LOGS)
	@{ sha256sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

KIT_SETTINGS = SRAM_ANTENNA_GATE_AREA
KIT_FILES = $(SRAM_LEF) $(SRAM_LIB)
SYNTH_SETTINGS = DESIGN LANES SYNC_MODULES SYNTH_KEEP_MODULES SYNTH_CLOCK_PS SYNTH_LOAD_FF DONT_USE TIE_CELL PORT_DRIVER
FLOORPLAN_SETTINGS = CORE_UTILISATION FROZEN_CORE ASPECT SRAM_PIN_EDGE_ROWS DIE_MARGIN CORE_MIN_WIDTH MACRO_WEST_MARGIN MACRO_EAST_MARGIN_MIN \
    MACRO_GAP_MIN BAND_SOUTH CHANNEL BAND_NORTH SRAM_ROUTE_GRID SRAM_TOP_OFFSET MACRO_HALO GAP_BLOCKAGE ROW_MIN_WIDTH \
    TAP_CELL TAP_DISTANCE PIN_LAYER_HORIZONTAL_EDGE PIN_LAYER_VERTICAL_EDGE SIGNAL_LAYERS SCAN_CHAIN_CLOCKS
PDN_SETTINGS = PNR_DONT_USE RAIL_LAYER STRAP_MET4_PITCH STRAP_MET4_WIDTH STRAP_MET5_PITCH STRAP_MET5_WIDTH
PLACE_SETTINGS = PNR_DONT_USE PADDED_CELLS PLACE_DENSITY PLACE_CONGESTION SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAIN_CLOCKS SYNC_MODULES
VIEWS = $(TECH_LEF) $(SC_LEF) $(LIB_SLOW) $(KIT_FILES)

# run-time copies of the SRAM views
kit: $(KIT_FILES)
$(KIT_BUILD)/kit.stamp: FORCE
	$(call stamp,flow/kit.py $(SRAM_LEF_KIT) $(SRAM_LIB_KIT),$(KIT_SETTINGS))
$(KIT_FILES) &: $(KIT_BUILD)/kit.stamp
	python3 flow/kit.py $(SRAM_LEF_KIT) $(SRAM_LEF) $(SRAM_LIB_KIT) $(SRAM_LIB) $(SRAM_ANTENNA_GATE_AREA)

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.stamp: FORCE | $(KIT_FILES)
	$(call stamp,flow/synth.tcl $(RTL_FILES) $(LIB_SLOW) $(SRAM_LIB),$(SYNTH_SETTINGS))
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl > /dev/null
	python3 flow/check_log.py synth $(LOGS)/synth.log

# floorplan, macros, pins, taps and scan flops
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.stamp: FORCE | $(BUILD)/synth.v
	$(call stamp,flow/floorplan.py flow/scan_replace.py flow/flow_settings.py $(PIN_ORDER) $(MACRO_PLAN) $(BUILD)/synth.v $(VIEWS),$(FLOORPLAN_SETTINGS))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run,$(OPENROAD_PYTHON),flow/floorplan.py)
	$(call run,$(OPENROAD_PYTHON),flow/scan_replace.py)

# power grid
pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.stamp: FORCE | $(BUILD)/floorplan.odb
	$(call stamp,flow/pdn.tcl flow/load.tcl $(BUILD)/floorplan.odb,$(PDN_SETTINGS))
$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call run,$(OPENROAD),flow/pdn.tcl)

# global placement, scan stitching, repair and detailed placement
$(BUILD)/place_global.stamp: FORCE | $(BUILD)/pdn.odb
	$(call stamp,flow/place_global.tcl flow/load.tcl $(SDC_FUNC) $(BUILD)/pdn.odb,$(PLACE_SETTINGS))
$(BUILD)/place_global.odb: $(BUILD)/place_global.stamp
	$(call run,$(OPENROAD),flow/place_global.tcl)
	$(LOG_CHECK) sta $(LOGS)/place_global.log
$(BUILD)/place.stamp: FORCE | $(BUILD)/place_global.odb
	$(call stamp,flow/scan_stitch.py flow/scan_domains.py flow/place.tcl flow/load.tcl flow/layout_image.py $(SDC_FUNC) $(BUILD)/place_global.odb,$(PLACE_SETTINGS))
$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call run,$(OPENROAD_PYTHON),flow/scan_stitch.py)
	$(call run,$(OPENROAD),flow/place.tcl)
	$(LOG_CHECK) sta $(LOGS)/place.log
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/place.def $(BUILD)/place.png

# The floorplan check keeps its own stamp, so a failing check leaves the database to look at.
place: $(BUILD)/place.checked
$(BUILD)/check.stamp: FORCE | $(BUILD)/place.odb
	$(call stamp,flow/check_floorplan.py flow/scan_domains.py flow/flow_settings.py flow/settings.mk $(PIN_ORDER) $(MACRO_PLAN) $(BUILD)/place.odb,)
$(BUILD)/place.checked: $(BUILD)/check.stamp
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(BUILD)/place.odb 2>&1 | tee $(LOGS)/check_floorplan.log
	touch $@

check:
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(BUILD)/place.odb

clean:
	rm -rf $(BUILD)

# continuous integration: model, bench with coverage and mutants, flow through placement,
# and the early sign-off run on the placed database
SIGNOFF = signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES)
SIGNOFF_CORES = 8

# The four parts run side by side, four threads each; then the revised kit, which the ECO configuration
# names, and that configuration's lock and design checks.
ci:
	$(MAKE) --no-print-directory -j 4 -O model word-order gds-antenna-selftest function early SIGNOFF_CORES=4 THREADS=4
	$(MAKE) --no-print-directory kit-revised
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design --out build/signoff/eco_lock

model:
	python3 tests/test_model.py
	python3 model/make_cases.py --check

# partial-sum word order assertion, on the RTL and with the FFT's block read held back
word-order:
	python3 tests/psum_word_order.py

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place
	$(SIGNOFF) --early $(BUILD)/place.odb --out build/signoff/early

include flow/backend.mk
include flow/kit.mk
include flow/views.mk
include flow/eco.mk
include signoff/scripts/checks.mk

# sign-off of the frozen level: every stage to GDS and the hand-off views, the signoff command,
# the clock and SRAM read reports and the project's own checks; every part runs, and the target
# fails if any of them failed. SIGNOFF_RECORD=--record renews runs/signoff.csv from the figures.
signoff-frozen: gds views
	status=0; \
	$(SIGNOFF) $(SIGNOFF_RECORD) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory clock-report sram-report || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	exit $$status

# whole sign-off: the frozen level, then the revised-kit ECO level built on it. Once both levels'
# starting files are built, the frozen level's signoff run (which only reads build/cayambe_acq) goes
# side by side with the ECO level's build (which writes only build/cayambe_acq_eco), so that no two
# makes ever walk the same stamps; every part runs, and the target fails if any of them failed.
SIGNOFF_SIDE_CORES = 6
signoff:
	$(MAKE) --no-print-directory gds views kit-revised $(ECO_START)
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_SIDE_CORES) $(SIGNOFF_RECORD) --out build/signoff/$(DESIGN) \
	    > $(LOGS)/signoff_frozen.log 2>&1 & frozen=$$!; \
	$(MAKE) --no-print-directory eco || status=1; \
	wait $$frozen || status=1; \
	cat $(LOGS)/signoff_frozen.log; \
	$(MAKE) --no-print-directory clock-report sram-report || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status
