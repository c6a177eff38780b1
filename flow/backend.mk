# Cayambe-ACQ stages after placement: make cts | route | finish | gds

# kit views and cell restrictions
LIB_FAST = $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SC_GDS = $(SC_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
KLAYOUT_TECH = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech
RC_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
LAYER_RC = flow/layer_rc.tcl
BANNED_CELLS = $(addprefix sky130_fd_sc_hd__,a2111* o2111* dlymetal6s* clkbuf_1 clkinv_1)
BACKEND_THREADS = 8
ROUTE_SIGNAL_LAYERS = met1-met4

# cts
RESET_PORTS = acq_rst_n hresetn smp_rst_n
RESET_BUFFER = sky130_fd_sc_hd__buf_8
RESET_LEAF_SINKS = 16
PORT_BUFFER = sky130_fd_sc_hd__buf_8
CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
CTS_BUFFERS = $(addprefix sky130_fd_sc_hd__,clkbuf_4 clkbuf_8 clkbuf_16)
SRAM_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16
SRAM_READ_BUFFER = sky130_fd_sc_hd__buf_4
TAP_REACH = 14
CLOCK_BALANCE_BUFFER = sky130_fd_sc_hd__clkbuf_4
CLOCK_BALANCE_STEP = 0.15
CLOCK_PIN_SLEW = 0.22
CTS_LEAF_SPAN = 250
SETUP_MARGIN = 0.1
HOLD_MARGIN = 0.15
HOLD_CELLS = $(addprefix sky130_fd_sc_hd__,dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1)
HOLD_EXCLUDED_CELLS = $(addprefix sky130_fd_sc_hd__,clkbuf_* clkdlybuf4s* bufbuf_*)
HOLD_BUFFER_PERCENT = 10

# route
ROUTE_LAYER_ADJUSTMENT = met1 0.45 met2 0.35 met3 0.1 met4 0.1
SLEW_MARGIN = 20
CAP_MARGIN = 10
DIODE_CELL = sky130_fd_sc_hd__diode_2
ANTENNA_ITERATIONS = 5
ANTENNA_RATIO_MARGIN = 30
DECAP_CELLS = $(addprefix sky130_fd_sc_hd__,decap_12 decap_8 decap_6 decap_4 decap_3)
FILL_CELLS = $(addprefix sky130_fd_sc_hd__,fill_2 fill_1)

# route repair
ROUTE_REPAIR_INPUT = $(BUILD)/route.odb
PORT_SKEW_TARGET = 0.3
ROUTE_REPAIR_HOLD_MARGIN = 0.05
ROUTE_REPAIR_SETUP_MARGIN = 0
CLOCK_NET_SLEW = 0.6
SRAM_INPUT_BUFFER = sky130_fd_sc_hd__buf_4
SRAM_INPUT_SLEW = 0.45

# route patch
ROUTE_PATCH_SLEW_MARGIN = 10
ROUTE_PATCH_BUFFER = sky130_fd_sc_hd__buf_8
ROUTE_PATCH_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16
ROUTE_PATCH_HOLD_CELL = sky130_fd_sc_hd__dlygate4sd1_1
ROUTE_PATCH_HOLD_MARGIN = 0.1
ROUTE_PATCH_SETUP_MARGIN = 0.05
ROUTE_PATCH_LEAF_SPAN = 200

# route antenna
ROUTE_ANTENNA_BUFFERS = $(addprefix sky130_fd_sc_hd__,buf_4 buf_6 buf_8 buf_12 buf_16)
ROUTE_ANTENNA_CLOCK_BUFFERS = $(addprefix sky130_fd_sc_hd__,clkbuf_4 clkbuf_8 clkbuf_16)
ROUTE_ANTENNA_REACH = 50
ROUTE_ANTENNA_ROUNDS = 3

# finish
SDC_SHIFT = flow/constraints/$(DESIGN)_shift.sdc

CTS_SETTINGS = PNR_DONT_USE PADDED_CELLS BANNED_CELLS ROUTE_SIGNAL_LAYERS CLOCK_LAYERS TIE_CELL TAP_CELL MACRO_HALO SRAM_PIN_EDGE_ROWS \
    RESET_PORTS RESET_BUFFER RESET_LEAF_SINKS PORT_BUFFER CTS_ROOT_BUFFER CTS_BUFFERS SRAM_CLOCK_BUFFER SRAM_READ_BUFFER TAP_REACH CLOCK_BALANCE_BUFFER CLOCK_BALANCE_STEP CLOCK_PIN_SLEW CTS_LEAF_SPAN \
    SETUP_MARGIN HOLD_MARGIN HOLD_CELLS HOLD_EXCLUDED_CELLS HOLD_BUFFER_PERCENT
ROUTE_SETTINGS = $(CTS_SETTINGS) ROUTE_LAYER_ADJUSTMENT SLEW_MARGIN CAP_MARGIN DIODE_CELL ANTENNA_ITERATIONS ANTENNA_RATIO_MARGIN DECAP_CELLS FILL_CELLS
ROUTE_REPAIR_SETTINGS = $(ROUTE_SETTINGS) ROUTE_REPAIR_INPUT PORT_SKEW_TARGET ROUTE_REPAIR_HOLD_MARGIN ROUTE_REPAIR_SETUP_MARGIN
ROUTE_FIX_SETTINGS = $(ROUTE_REPAIR_SETTINGS) CLOCK_NET_SLEW SRAM_INPUT_BUFFER SRAM_INPUT_SLEW
ROUTE_PATCH_SETTINGS = $(ROUTE_FIX_SETTINGS) ROUTE_PATCH_SLEW_MARGIN ROUTE_PATCH_BUFFER ROUTE_PATCH_CLOCK_BUFFER ROUTE_PATCH_HOLD_CELL ROUTE_PATCH_HOLD_MARGIN ROUTE_PATCH_SETUP_MARGIN ROUTE_PATCH_LEAF_SPAN
ROUTE_ANTENNA_SETTINGS = $(ROUTE_PATCH_SETTINGS) ROUTE_ANTENNA_BUFFERS ROUTE_ANTENNA_CLOCK_BUFFERS ROUTE_ANTENNA_REACH ROUTE_ANTENNA_ROUNDS
FINISH_SETTINGS = $(ROUTE_ANTENNA_SETTINGS)
BACKEND_FILES = flow/corners.tcl flow/clock_leaves.tcl $(LAYER_RC) flow/load.tcl $(SDC_FUNC) $(LIB_FAST)
OPENROAD_BACKEND = openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit

.PHONY: cts route route_repair route_fix route_patch route_antenna finish gds

# clock trees and repair
cts: $(BUILD)/cts.odb
$(BUILD)/cts.stamp: FORCE | $(BUILD)/place.checked
	$(call stamp,flow/cts.tcl $(BACKEND_FILES) $(BUILD)/place.odb,$(CTS_SETTINGS))
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run,$(OPENROAD_BACKEND),flow/cts.tcl)
	$(LOG_CHECK) sta $(LOGS)/cts.log

# global route, antennas, decap and filler, detailed route
route: $(BUILD)/route.odb
$(BUILD)/route.stamp: FORCE | $(BUILD)/cts.odb
	$(call stamp,flow/route.tcl $(BACKEND_FILES) $(BUILD)/cts.odb,$(ROUTE_SETTINGS))
$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(call run,$(OPENROAD_BACKEND),flow/route.tcl)
	$(LOG_CHECK) sta $(LOGS)/route.log

# a repair round on the routed database's extracted parasitics, with an incremental route
route_repair: $(BUILD)/route_repair.odb
$(BUILD)/route_repair.stamp: FORCE | $(ROUTE_REPAIR_INPUT)
	$(call stamp,flow/route_repair.tcl flow/route_round.tcl flow/extract.tcl $(BACKEND_FILES) $(RC_RULES_SLOW) $(RC_RULES_FAST) $(ROUTE_REPAIR_INPUT),$(ROUTE_REPAIR_SETTINGS))
$(BUILD)/route_repair.odb: $(BUILD)/route_repair.stamp
	$(call run,EXTRACT_DB=$(ROUTE_REPAIR_INPUT) EXTRACT_PREFIX=$(BUILD)/route $(OPENROAD_BACKEND),flow/extract.tcl)
	$(call run,$(OPENROAD_BACKEND),flow/route_repair.tcl)
	$(LOG_CHECK) sta $(LOGS)/route_repair.log

# a second round on the repaired route's extracted parasitics
route_fix: $(BUILD)/route_fix.odb
$(BUILD)/route_fix.stamp: FORCE | $(BUILD)/route_repair.odb
	$(call stamp,flow/route_fix.tcl flow/route_round.tcl flow/extract.tcl $(BACKEND_FILES) $(RC_RULES_SLOW) $(RC_RULES_FAST) $(BUILD)/route_repair.odb,$(ROUTE_FIX_SETTINGS))
$(BUILD)/route_fix.odb: $(BUILD)/route_fix.stamp
	$(call run,EXTRACT_DB=$(BUILD)/route_repair.odb EXTRACT_PREFIX=$(BUILD)/route_repair $(OPENROAD_BACKEND),flow/extract.tcl)
	$(call run,$(OPENROAD_BACKEND),flow/route_fix.tcl)
	$(LOG_CHECK) sta $(LOGS)/route_fix.log

# the last slow nets, sized up or buffered on the fixed route's extracted parasitics, and an
# incremental route of their cells' nets
route_patch: $(BUILD)/route_patch.odb
$(BUILD)/route_patch.stamp: FORCE | $(BUILD)/route_fix.odb
	$(call stamp,flow/route_patch.tcl flow/route_round.tcl flow/extract.tcl $(BACKEND_FILES) $(RC_RULES_SLOW) $(RC_RULES_FAST) $(BUILD)/route_fix.odb,$(ROUTE_PATCH_SETTINGS))
$(BUILD)/route_patch.odb: $(BUILD)/route_patch.stamp
	$(call run,EXTRACT_DB=$(BUILD)/route_fix.odb EXTRACT_PREFIX=$(BUILD)/route_fix $(OPENROAD_BACKEND),flow/extract.tcl)
	$(call run,$(OPENROAD_BACKEND),flow/route_patch.tcl)
	$(LOG_CHECK) sta $(LOGS)/route_patch.log

# antenna cells without their view's gate area, and a buffer beside the far gates of each net
# that still breaks an antenna rule, with an incremental route of the changed nets
route_antenna: $(BUILD)/route_antenna.odb
$(BUILD)/route_antenna.stamp: FORCE | $(BUILD)/route_patch.odb
	$(call stamp,flow/route_antenna.tcl flow/route_round.tcl $(BACKEND_FILES) $(SC_LEF) $(SRAM_LEF) $(BUILD)/route_patch.odb,$(ROUTE_ANTENNA_SETTINGS))
$(BUILD)/route_antenna.odb: $(BUILD)/route_antenna.stamp
	$(call run,$(OPENROAD_BACKEND),flow/route_antenna.tcl)
	$(LOG_CHECK) sta $(LOGS)/route_antenna.log

# final database, netlist and extracted timing in both modes
finish: $(BUILD)/final.odb
$(BUILD)/finish.stamp: FORCE | $(BUILD)/route_antenna.odb
	$(call stamp,flow/finish.tcl flow/shift_timing.tcl $(BACKEND_FILES) $(SDC_SHIFT) $(RC_RULES_SLOW) $(RC_RULES_FAST) $(BUILD)/route_antenna.odb,$(FINISH_SETTINGS))
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/finish.stamp
	$(call run,$(OPENROAD_BACKEND),flow/finish.tcl)
	$(LOG_CHECK) sta $(LOGS)/finish.log
	$(call run,$(OPENROAD_BACKEND),flow/shift_timing.tcl)
	$(LOG_CHECK) sta $(LOGS)/shift_timing.log

# GDS with the kit's cell and SRAM layouts, and a picture of it
gds: $(BUILD)/final.gds
$(BUILD)/gds.stamp: FORCE | $(BUILD)/final.odb
	$(call stamp,flow/stream_gds.py $(BUILD)/final.def $(SC_GDS) $(SRAM_GDS) $(VIEWS),)
$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(PYTHON_EXE) flow/stream_gds.py $(BUILD)/final.def $@ $(BUILD)/final.png > $(LOGS)/stream_gds.log 2>&1 \
	    || { tail -25 $(LOGS)/stream_gds.log; exit 1; }

# clock trees on the final extracted layout, for the run record: each mode and corner in a session
# of its own, on the parasitics that signoff extracted
CLOCK_REPORTS = $(BUILD)/reports/clocks
SIGNOFF_PARASITICS = build/signoff/$(DESIGN)/parasitics
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: clock-report
clock-report:
	@mkdir -p $(CLOCK_REPORTS) $(LOGS)
	for mode in func shift; do for corner in $(CORNERS); do \
	    echo "clock report $$mode $$corner"; \
	    DATABASE=$(BUILD)/final.odb SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef CORNER=$$corner MODE=$$mode \
	    SDC=flow/constraints/$(DESIGN)_$$mode.sdc LIBERTY=$(SC_DIR)/lib/sky130_fd_sc_hd__$$corner.lib \
	    REPORT=$(CLOCK_REPORTS)/$${mode}_$$corner.rpt $(OPENROAD_BACKEND) flow/clock_report.tcl \
	        > $(LOGS)/clock_report_$${mode}_$$corner.log 2>&1 || { tail -25 $(LOGS)/clock_report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 flow/clock_report.py $(addprefix $(CLOCK_REPORTS)/,$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(mode)_$(corner).rpt))) \
	    > $(CLOCK_REPORTS)/summary.txt
	cat $(CLOCK_REPORTS)/summary.txt

# SRAM read outputs on the final extracted layout at ss: load and half-cycle read slack
.PHONY: sram-report
sram-report:
	@mkdir -p $(BUILD)/reports $(LOGS)
	DATABASE=$(BUILD)/final.odb SPEF=$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef SDC=$(SDC_FUNC) LIBERTY=$(LIB_SLOW) \
	    REPORT=$(BUILD)/reports/sram_reads.rpt $(OPENROAD_BACKEND) flow/sram_reads.tcl > $(LOGS)/sram_reads.log 2>&1 \
	    || { tail -25 $(LOGS)/sram_reads.log; exit 1; }
	tail -1 $(BUILD)/reports/sram_reads.rpt
