# Revised-kit ECO: the frozen routed database, repaired under the revised kit in a build folder
# of its own by the route repair round, then finished, streamed and viewed like the frozen level

ECO_DESIGN = $(DESIGN)_eco
ECO_BUILD = build/$(ECO_DESIGN)
ECO_START = $(ECO_BUILD)/eco_start.odb
# the frozen database, named once here and passed to the ECO level's make, whose BUILD differs
FROZEN_DB := $(BUILD)/final.odb
ECO_LEVEL = BUILD=$(ECO_BUILD) FROZEN_DB=$(FROZEN_DB) ROUTE_REPAIR_INPUT=$(ECO_START) LAYER_RC=$(KIT_REVISED)/layer_rc.tcl \
    RC_RULES_SLOW=$(KIT_REVISED)/rules.openrcx.sky130A.max.calibre RC_RULES_FAST=$(KIT_REVISED)/rules.openrcx.sky130A.min.calibre \
    ROUTE_REPAIR_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
ECO_SETUP_MARGIN = 0.05
ECO_CHECKS = DB=$(ECO_BUILD)/final.odb NETLIST=$(ECO_BUILD)/final.v GDS=$(ECO_BUILD)/final.gds CHECKS_WORK=$(ECO_BUILD)/checks BANNED_LIMIT_PCT=0

.PHONY: eco eco-changes eco-signoff
eco: kit-revised $(ECO_START)
	$(MAKE) --no-print-directory $(ECO_LEVEL) BANNED_CELLS="$$(tr '\n' ' ' < $(KIT_REVISED)/dont_use.txt)" gds views

# the frozen final database without the frozen flow's dont-touch marks
$(ECO_BUILD)/eco_start.stamp: FORCE | $(FROZEN_DB)
	$(call stamp,flow/eco_start.tcl $(FROZEN_DB),)
$(ECO_START): $(ECO_BUILD)/eco_start.stamp
	@mkdir -p $(ECO_BUILD)/logs
	ECO_START_INPUT=$(FROZEN_DB) ECO_START_OUTPUT=$@ $(OPENROAD) flow/eco_start.tcl > $(ECO_BUILD)/logs/eco_start.log 2>&1 \
	    || { tail -25 $(ECO_BUILD)/logs/eco_start.log; exit 1; }
	grep "dont-touch cleared" $(ECO_BUILD)/logs/eco_start.log

# The ECO's change list against the frozen database, and the [frozen] table that excepts the
# cells it removed or moved. The committed table must be the one that this database gives.
ECO_CHANGES = $(ECO_BUILD)/reports/eco_changes.txt
ECO_FROZEN_TABLE = signoff/$(ECO_DESIGN)_frozen.toml
eco-changes: eco
	@mkdir -p $(ECO_BUILD)/reports
	$(OPENROAD_PYTHON) flow/eco_changes.py $(BUILD)/final.odb $(ECO_BUILD)/final.odb $(ECO_CHANGES) $(ECO_BUILD)/reports/frozen.toml
	cmp $(ECO_BUILD)/reports/frozen.toml $(ECO_FROZEN_TABLE) \
	    || { echo "$(ECO_FROZEN_TABLE) is not the table of this ECO database: see $(ECO_BUILD)/reports/frozen.toml"; exit 1; }

# sign-off of the ECO level, its clock report and the own checks on its database
eco-signoff: eco
	status=0; \
	$(MAKE) --no-print-directory eco-changes || status=1; \
	signoff run signoff/$(ECO_DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/$(ECO_DESIGN) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SIGNOFF_PARASITICS=build/signoff/$(ECO_DESIGN)/parasitics clock-report sram-report || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) $(OWN_CHECKS) || status=1; \
	exit $$status
