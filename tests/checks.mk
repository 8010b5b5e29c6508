OPENROAD_PYTHON = openroad -python -exit -no_splash -no_init

SLICES_ODB ?= $(RESULTS)/6_final.odb
SLICES_TABLE ?= $(RESULTS)/slices.csv
SLICES_OUTLINE ?= $(RESULTS)/outline.mk
UTILIZATION_ODB ?= $(RESULTS)/2_floorplan.odb
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
# the flow's calibrated wire estimate, for a database without extraction
CLOCK_RC ?= flow/parasitics.tcl
VT_NETLIST ?= $(RESULTS)/6_final.v
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.csv

.PHONY: check-slices check-utilization check-clock check-vt check-scan check-flow-timing

check-slices:
	$(OPENROAD_PYTHON) tests/layout/slices.py $(SLICES_ODB) $(SLICES_TABLE) $(SLICES_OUTLINE)

check-utilization:
	$(OPENROAD_PYTHON) tests/layout/utilization.py $(UTILIZATION_ODB)

# the flow's corners, libraries and constraints come from its own run target
check-clock:
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=tests/layout/clock.tcl RUN_LOG_NAME_STEM=check_clock \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_RC=$(CLOCK_RC)

# the flow's own slack against sign-off's on the worst endpoints
check-flow-timing:
	python3 tests/layout/flow_timing.py $(RESULTS) $(SIGNOFF_OUT)

check-vt:
	python3 tests/layout/vt_share.py $(VT_NETLIST)

check-scan:
	FLOW_HOME=$(FLOW_HOME) tests/scan/shift $(SCAN_NETLIST) $(SCAN_CHAINS) $(WORK_HOME)/scan

# the whole sign-off, the project's own checks on the final layout and the hand-off views; each step
# runs even when an earlier one fails, and the target fails if any did. signoff run ends with status 0 on
# an OPEN verdict (its misses listed in signoff/pending), so the last line names the verdict from the
# report, and a report that cannot be read fails the target
SIGNOFF_OUT ?= build/signoff/full
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
OWN_CHECKS = xcheck check-slices check-utilization check-clock check-vt check-scan check-flow-timing views

.PHONY: signoff
signoff: finish layout_picture
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D results=$(RESULTS) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/report.json) \
	  || { verdict=unread; failed="$$failed verdict"; }; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed (sign-off verdict $$verdict)"; exit 1; fi; \
	if [ "$$verdict" = PASS ]; then echo "make signoff: every step passed; SIGNOFF PASS"; \
	else echo "make signoff: no step failed; sign-off verdict $$verdict, not signed off (open items in signoff/pending)"; fi
