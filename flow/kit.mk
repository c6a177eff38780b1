# Revised kit: banned cells, extraction rules and layer RC with the new wire capacitance

BUILD_ROOT ?= build
KIT_REVISED = $(BUILD_ROOT)/kit_revised
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_REVISED_RULES = $(foreach corner,max nom min,rules.openrcx.sky130A.$(corner).calibre)
KIT_REVISED_LIBS = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(SC_DIR)/lib/sky130_fd_sc_hd__$(corner).lib)
KIT_REVISED_FILES = $(addprefix $(KIT_REVISED)/,dont_use.txt layer_rc.tcl kit_update.rpt $(KIT_REVISED_RULES))

.PHONY: kit-revised
kit-revised: $(KIT_REVISED_FILES)
$(KIT_REVISED_FILES) &: flow/kit_update.py flow/layer_rc.tcl $(TECH_LEF) $(KIT_REVISED_LIBS) $(addprefix $(RC_RULES_DIR)/,$(KIT_REVISED_RULES))
	python3 flow/kit_update.py --rules-dir $(RC_RULES_DIR) --liberty-dir $(SC_DIR)/lib --tech-lef $(TECH_LEF) \
	    --layer-rc flow/layer_rc.tcl $(KIT_REVISED)

# the routed frozen design timed under the installed and the revised extraction rules
KIT_TIMING = $(BUILD)/reports/kit_timing
.PHONY: kit-timing
kit-timing: kit-revised $(BUILD)/final.odb
	@mkdir -p $(KIT_TIMING) $(LOGS)
	for corner in ss ff; do \
	    rules=$$([ $$corner = ss ] && echo max || echo min); \
	    for kit in installed revised; do \
	        dir=$$([ $$kit = installed ] && echo $(RC_RULES_DIR) || echo $(KIT_REVISED)); \
	        TIMING_ODB=$(BUILD)/final.odb TIMING_CORNER=$$corner TIMING_RULES=$$dir/rules.openrcx.sky130A.$$rules.calibre \
	        TIMING_REPORT=$(KIT_TIMING)/$${corner}_$$kit.rpt $(OPENROAD) flow/kit_timing.tcl \
	            > $(LOGS)/kit_timing_$${corner}_$$kit.log 2>&1 || { tail -25 $(LOGS)/kit_timing_$${corner}_$$kit.log; exit 1; }; \
	    done; \
	done
	head -50 $(KIT_TIMING)/*.rpt
