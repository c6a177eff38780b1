# Revised-kit ECO: the frozen routed database, repaired under the revised kit in a build folder
# of its own by the route repair round, then finished, streamed and viewed like the frozen level

ECO_DESIGN = $(DESIGN)_eco
ECO_BUILD = build/$(ECO_DESIGN)
ECO_LEVEL = BUILD=$(ECO_BUILD) ROUTE_REPAIR_INPUT=$(BUILD)/final.odb LAYER_RC=$(KIT_REVISED)/layer_rc.tcl \
    RC_RULES_SLOW=$(KIT_REVISED)/rules.openrcx.sky130A.max.calibre RC_RULES_FAST=$(KIT_REVISED)/rules.openrcx.sky130A.min.calibre \
    ROUTE_REPAIR_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
ECO_SETUP_MARGIN = 0.05
ECO_CHECKS = DB=$(ECO_BUILD)/final.odb NETLIST=$(ECO_BUILD)/final.v CHECKS_WORK=$(ECO_BUILD)/checks BANNED_LIMIT_PCT=0

.PHONY: eco eco-signoff
eco: kit-revised $(BUILD)/final.odb
	$(MAKE) --no-print-directory $(ECO_LEVEL) BANNED_CELLS="$$(tr '\n' ' ' < $(KIT_REVISED)/dont_use.txt)" gds views

# sign-off of the ECO level, its clock report and the own checks on its database
eco-signoff: eco
	status=0; \
	signoff run signoff/$(ECO_DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/$(ECO_DESIGN) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SIGNOFF_PARASITICS=build/signoff/$(ECO_DESIGN)/parasitics clock-report sram-report || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) $(OWN_CHECKS) || status=1; \
	exit $$status
