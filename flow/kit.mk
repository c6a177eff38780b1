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
