# Hand-off views of the routed block

# hand-off views: GDS, abstract LEF, Liberty at both corners, netlist, SPEF, SDC of each mode and pin order,
# and the records of reading them back as an integrator would
VIEWS_DIR = $(BUILD)/views
VIEWS_CHECK = $(BUILD)/views_check
VIEW_MODES = func shift
SDC_func = $(SDC_FUNC)
SDC_shift = $(SDC_SHIFT)
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) $(VIEWS_DIR)/pin_order.txt
VIEW_READS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc_read_$(mode).log) $(VIEWS_DIR)/views_read.txt

.PHONY: views
views: $(VIEW_FILES) $(VIEW_READS)
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_ss.lib &: flow/views.tcl $(BUILD)/final.odb
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	VIEW_CORNER=ss $(OPENROAD) flow/views.tcl > $(LOGS)/views_ss.log 2>&1 || { tail -25 $(LOGS)/views_ss.log; exit 1; }
$(VIEWS_DIR)/$(DESIGN)_ff.lib: flow/views.tcl $(BUILD)/final.odb
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	VIEW_CORNER=ff $(OPENROAD) flow/views.tcl > $(LOGS)/views_ff.log 2>&1 || { tail -25 $(LOGS)/views_ff.log; exit 1; }
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN).v: $(BUILD)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(BUILD)/final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD)/final_$*.spef $@
$(VIEWS_DIR)/pin_order.txt: $(PIN_ORDER)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The flow SDC sources the sign-off port budget helper, so each mode is read on the routed
# block at ss and written out with the reference pins and every other value resolved.
$(VIEWS_DIR)/$(DESIGN)_%.sdc: flow/handoff_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/final.odb
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	VIEW_MODE=$* VIEW_SDC=$(SDC_$*) $(OPENROAD) flow/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$*.log 2>&1 \
	    || { tail -25 $(LOGS)/handoff_sdc_$*.log; exit 1; }
	$(LOG_CHECK) sta $(LOGS)/handoff_sdc_$*.log

# each mode's SDC read in a bare sta session on the views alone, once with each corner's SPEF
$(VIEWS_DIR)/sdc_read_%.log: flow/read_views.py $(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEWS_DIR)/$(DESIGN).v \
    $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef
	$(PYTHON_EXE) flow/read_views.py timing $*

# the abstract and the Liberty models in OpenROAD, then the GDS in KLayout and the comparison
$(VIEWS_DIR)/views_read.txt: flow/read_views.py $(VIEW_FILES) $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc_read_$(mode).log)
	@mkdir -p $(VIEWS_CHECK)
	$(OPENROAD_PYTHON) flow/read_views.py abstract > $(LOGS)/views_read_abstract.log 2>&1 \
	    || { tail -25 $(LOGS)/views_read_abstract.log; exit 1; }
	$(PYTHON_EXE) flow/read_views.py report
