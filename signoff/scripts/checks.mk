# Own sign-off checks for figures that signoff does not measure, included by the top Makefile
OWN_CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

DB                ?= build/cayambe_acq/final.odb
NETLIST           ?= build/cayambe_acq/final.v
GDS               ?= build/cayambe_acq/final.gds
SYNTH_AREA_REPORT ?= build/cayambe_acq/synth_stat.txt
SCAN_CHAINS       ?= build/cayambe_acq/scan_chains.txt
HOLD_BUFFER_LIST  ?=
SRAM_MODEL        ?= tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_SIMULATOR    ?= icarus
# The chip's floorplan holds the die of the release 1.0 freeze, and a die derived again from 46%
# would be narrower than the SRAM row, so the outline check holds these sizes and only reports utilisation.
FROZEN_DIE        ?= 2934.80 1961.12
CHECKS_WORK       ?= build/cayambe_acq/checks
BANNED_LIMIT_PCT  ?= 2.0

ODB_PYTHON = openroad -python -exit -no_splash -threads 4

OWN_CHECKS = check-banned check-hold check-outline check-xcheck check-scan check-gds-antenna
.PHONY: $(OWN_CHECKS) gds-antenna-selftest

check-banned:
	$(ODB_PYTHON) $(OWN_CHECKS_DIR)/check_banned_cells.py $(DB) --limit-pct $(BANNED_LIMIT_PCT)

check-hold:
	$(ODB_PYTHON) $(OWN_CHECKS_DIR)/check_hold_buffers.py $(DB) $(if $(HOLD_BUFFER_LIST),--names $(HOLD_BUFFER_LIST))

# die and core are fixed at the floorplan, so the final database serves as well
check-outline:
	$(ODB_PYTHON) $(OWN_CHECKS_DIR)/check_outline.py $(DB) --area-report $(SYNTH_AREA_REPORT) --frozen-die $(FROZEN_DIE) \
	    --frozen-core $(FROZEN_CORE)

check-xcheck:
	python3 $(OWN_CHECKS_DIR)/check_xcheck.py $(NETLIST) --sram-model $(SRAM_MODEL) --work $(CHECKS_WORK)/xcheck

check-scan:
	python3 $(OWN_CHECKS_DIR)/check_scan_shift.py $(NETLIST) $(SCAN_CHAINS) --simulator $(SCAN_SIMULATOR) \
	    --sram-model $(SRAM_MODEL) --work $(CHECKS_WORK)/scan_shift

# antenna ratios on the GDS, with the cells' and SRAMs' own layouts; the self-test draws a bad,
# a good and a late-joined layout and needs the check to judge each as it should
check-gds-antenna:
	@mkdir -p $(CHECKS_WORK)
	$(PYTHON_EXE) $(OWN_CHECKS_DIR)/check_gds_antenna.py $(GDS) $(TECH_LEF) --report $(CHECKS_WORK)/gds_antenna.rpt

gds-antenna-selftest:
	$(PYTHON_EXE) tests/test_gds_antenna.py $(TECH_LEF) build/tests/gds_antenna
