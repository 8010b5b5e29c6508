OPENROAD_PYTHON = openroad -python -exit -no_splash -no_init

SLICES_ODB ?= $(RESULTS)/6_final.odb
SLICES_TABLE ?= $(RESULTS)/slices.csv
SLICES_OUTLINE ?= $(RESULTS)/outline.mk
UTILIZATION_ODB ?= $(RESULTS)/2_floorplan.odb
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
VT_NETLIST ?= $(RESULTS)/6_final.v
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.csv

.PHONY: check-slices check-utilization check-clock check-vt check-scan

check-slices:
	$(OPENROAD_PYTHON) tests/layout/slices.py $(SLICES_ODB) $(SLICES_TABLE) $(SLICES_OUTLINE)

check-utilization:
	$(OPENROAD_PYTHON) tests/layout/utilization.py $(UTILIZATION_ODB)

# the flow's corners, libraries and constraints come from its own run target
check-clock:
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=tests/layout/clock.tcl RUN_LOG_NAME_STEM=check_clock \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF)

check-vt:
	python3 tests/layout/vt_share.py $(VT_NETLIST)

check-scan:
	FLOW_HOME=$(FLOW_HOME) tests/scan/shift $(SCAN_NETLIST) $(SCAN_CHAINS) $(WORK_HOME)/scan
