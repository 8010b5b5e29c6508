FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
# threads by stage, pinned so that a run repeats: placement and the routers at the counts that
# the recorded runs used (the detailed router peaks near 42 GB at 13 threads), the rest at 4
NUM_CORES ?= 4
PLACE_CORES ?= 10
ROUTE_CORES ?= 13

WORK_HOME = build/porpoise_fec
RESULTS = $(WORK_HOME)/results/asap7/porpoise_fec/$(FLOW_VARIANT)
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# the platform sets this list after the design's config, so it is given on make's command line;
# DFFHQx4 and DFFLQx4 have no scan twin, and the platform's ban on SDF* is left out so that
# repair can size the scan flops
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# synthesis maps without SLVT, which then comes only from repair on the paths that need it, so
# that its share stays under the specification's 28%
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

# stage keys
# a stage is redone when the hash of its inputs, chained from the stage before, has no stamp yet
stage_key = $(shell (echo '$(1)'; sha256sum $(sort $(2)) /dev/null) | sha256sum | cut -c1-16)
flow_files = $(shell find $(1) -type f -not -name '*.pyc' 2>/dev/null)

# of the command line's variables only the RTL parameter enters the keys, so that a check's or
# sign-off's settings never restart the flow
SETTINGS = $(SYNTH_DONT_USE) $(filter MATCH_UNITS=%,$(MAKEOVERRIDES))
SYNTH_KEY := $(call stage_key,$(SETTINGS),$(wildcard rtl/*.sv) constraints/porpoise_fec.sdc flow/config.mk flow/synth.mk)
FLOORPLAN_KEY := $(call stage_key,$(SYNTH_KEY),flow/floorplan.mk $(call flow_files,flow/floorplan) flow/scan/replace_flops.tcl)
GLOBAL_PLACE_KEY := $(call stage_key,$(FLOORPLAN_KEY),flow/place.mk flow/connect_supplies.tcl flow/port_buffers.tcl flow/channel_blockages.tcl)
PLACE_KEY := $(call stage_key,$(GLOBAL_PLACE_KEY),flow/repair_setup.tcl flow/test_inputs.tcl)

.PHONY: synth floorplan global_place place check_unconstrained check_floorplan
synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
global_place: $(STAMPS)/global_place-$(GLOBAL_PLACE_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)

$(STAMPS)/synth-$(SYNTH_KEY):
	rm -f $(STAMPS)/* $(RESULTS)/clock_period.txt
	mkdir -p $(STAMPS)
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): | $(STAMPS)/synth-$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/*place-*
	openroad -python -exit -no_splash flow/floorplan/outline.py $(RESULTS)/1_synth.odb $(RESULTS)/outline.mk
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan
	touch $@

$(STAMPS)/global_place-$(GLOBAL_PLACE_KEY): | $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/*place-*
	$(ORFS) NUM_CORES=$(PLACE_CORES) DONT_USE_CELLS='$(DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place-$(PLACE_KEY): | $(STAMPS)/global_place-$(GLOBAL_PLACE_KEY)
	rm -f $(STAMPS)/place-*
	$(ORFS) NUM_CORES=$(PLACE_CORES) DONT_USE_CELLS='$(DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	touch $@

# the stages after placement take their settings from route.mk, which includes config.mk
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/route.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

SCAN_KEY := $(call stage_key,$(PLACE_KEY),flow/route.mk flow/parasitics.tcl flow/rc/layer_rc.tcl flow/scan/stitch.tcl)
CTS_KEY := $(call stage_key,$(SCAN_KEY),flow/cts.mk flow/cts.tcl flow/clock_tree.tcl flow/scan/reorder.tcl flow/port_clock.tcl)
GLOBAL_ROUTE_KEY := $(call stage_key,$(CTS_KEY),flow/global_route.tcl flow/global_route_repair.tcl flow/global_route_report.tcl flow/eco_common.tcl flow/eco_local.tcl)
# detailed routing runs to the router's own pass limit (64), as the flow sets it; a shorter run for
# the record sets ROUTE_SETTINGS in the environment, e.g. DETAILED_ROUTE_END_ITERATION=3
ROUTE_SETTINGS ?=
ROUTE_KEY := $(call stage_key,$(GLOBAL_ROUTE_KEY) $(ROUTE_SETTINGS),)
# threshold-voltage swaps on the routed block, with no routing (flow/eco_vt.tcl)
ECO_VT_KEY := $(call stage_key,$(ROUTE_KEY),flow/eco_vt.tcl flow/eco_vt_apply.tcl)
FINISH_KEY := $(call stage_key,$(ECO_VT_KEY),flow/final_report.tcl flow/floorplan/supply_rc.tcl)

.PHONY: scan cts global_route route eco_vt finish
scan: $(STAMPS)/scan-$(SCAN_KEY)
cts: $(STAMPS)/cts-$(CTS_KEY)
global_route: $(STAMPS)/global_route-$(GLOBAL_ROUTE_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
eco_vt: $(STAMPS)/eco_vt-$(ECO_VT_KEY)
finish: $(STAMPS)/finish-$(FINISH_KEY)

# the clock tree reads 3_place.odb, which is the stitched database from here on
$(STAMPS)/scan-$(SCAN_KEY): | $(STAMPS)/place-$(PLACE_KEY)
	rm -f $(STAMPS)/scan-* $(STAMPS)/cts-* $(STAMPS)/*route-* $(STAMPS)/finish-*
	$(LAYOUT) run RUN_SCRIPT=flow/scan/stitch.tcl RUN_LOG_NAME_STEM=3_6_scan
	cp $(RESULTS)/3_6_scan.odb $(RESULTS)/3_place.odb
	touch $@

$(STAMPS)/cts-$(CTS_KEY): | $(STAMPS)/scan-$(SCAN_KEY)
	rm -f $(STAMPS)/cts-* $(STAMPS)/*route-* $(STAMPS)/finish-*
	$(LAYOUT) run RUN_SCRIPT=flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(LAYOUT) do-4_cts
	touch $@

$(STAMPS)/global_route-$(GLOBAL_ROUTE_KEY): | $(STAMPS)/cts-$(CTS_KEY)
	rm -f $(STAMPS)/*route-* $(STAMPS)/finish-*
	$(LAYOUT) do-5_1_grt
	$(LAYOUT) CORNERS='slow typical fast' run RUN_SCRIPT=flow/global_route_report.tcl RUN_LOG_NAME_STEM=5_1_grt_report
	touch $@

$(STAMPS)/route-$(ROUTE_KEY): | $(STAMPS)/global_route-$(GLOBAL_ROUTE_KEY)
	rm -f $(STAMPS)/route-* $(STAMPS)/eco_vt-* $(STAMPS)/finish-*
	$(LAYOUT) NUM_CORES=$(ROUTE_CORES) $(ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_5_eco_routed.odb
	touch $@

# threshold-voltage swaps on the router's database; it reads 5_5_eco_routed.odb, which stays as the
# router wrote it when the stage runs again, and writes 5_route.odb
$(STAMPS)/eco_vt-$(ECO_VT_KEY): | $(STAMPS)/route-$(ROUTE_KEY)
	rm -f $(STAMPS)/eco_vt-* $(STAMPS)/finish-*
	$(LAYOUT) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_6_eco_vt
	$(LAYOUT) run RUN_SCRIPT=flow/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_6_eco_vt_apply
	cp $(RESULTS)/5_6_eco_vt.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_6_eco_vt.sdc $(RESULTS)/5_route.sdc
	touch $@

$(STAMPS)/finish-$(FINISH_KEY): | $(STAMPS)/eco_vt-$(ECO_VT_KEY)
	rm -f $(STAMPS)/finish-*
	$(LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# per-layer wire parasitics of the estimate fitted to an extraction (flow/rc/calibrate.py): RC_REF
# names a results folder with a global-route database 5_1_grt.odb, RC_SPEF the extraction of the
# block that was routed from it, and RC_NAME the run in words for the generated files
RC_REF ?= $(RESULTS)
RC_SPEF ?= $(RC_REF)/5_6_eco_vt.spef
RC_NAME ?= $(RC_REF)
RC_WORK = $(WORK_HOME)/rc/$(FLOW_VARIANT)
.PHONY: rc_calibration
rc_calibration:
	test -f $(RC_REF)/5_1_grt.odb
	test -f $(RC_SPEF)
	mkdir -p $(RC_WORK)
	RC_REF_DIR=$(abspath $(RC_REF)) RC_OUT=$(abspath $(RC_WORK)) $(LAYOUT) run RUN_SCRIPT=flow/rc/estimate_layers.tcl RUN_LOG_NAME_STEM=rc_layers
	openroad -python -exit -no_splash flow/rc/net_spans.py $(RC_REF)/5_1_grt.odb $(RC_WORK)/spans.txt
	python3 flow/rc/calibrate.py $(RC_WORK) $(RC_WORK)/spans.txt $(RC_SPEF) $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  "$(RC_NAME)" flow/rc/layer_rc.tcl runs/rc_calibration.rst

# the same comparison for a block routed with the calibrated values, fitting nothing: its own
# global-route database and the extraction of its routed block (the eco_vt stage's), by default
RC_CHECK_SPEF ?= $(RESULTS)/5_6_eco_vt.spef
RC_CHECK_OUT ?= $(RC_WORK)/check.rst
.PHONY: rc_check
rc_check:
	test -f $(RESULTS)/5_1_grt.odb
	test -f $(RC_CHECK_SPEF)
	mkdir -p $(RC_WORK)
	RC_REF_DIR=$(abspath $(RESULTS)) RC_OUT=$(abspath $(RC_WORK)) $(LAYOUT) run RUN_SCRIPT=flow/rc/estimate_layers.tcl RUN_LOG_NAME_STEM=rc_layers
	openroad -python -exit -no_splash flow/rc/net_spans.py $(RESULTS)/5_1_grt.odb $(RC_WORK)/spans.txt
	python3 flow/rc/calibrate.py --check flow/rc/layer_rc.tcl $(RC_WORK) $(RC_WORK)/spans.txt $(RC_CHECK_SPEF) \
	  $(FLOW_HOME)/platforms/asap7/setRC.tcl "$(RC_NAME)" $(RC_CHECK_OUT)

# supply entry points for sign-off, on the grid of the floorplan
.PHONY: power_sources layout_picture
power_sources: floorplan
	openroad -python -exit -no_splash flow/floorplan/power_sources.py $(RESULTS)/2_floorplan.odb signoff/porpoise_fec.power.toml

# picture of the routed block for the documents
layout_picture: finish
	openroad -python -exit -no_splash flow/layout_picture.py $(RESULTS)/6_final.odb doc/layout.png

# a database named on the command line is checked as it is
CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
check_unconstrained: $(if $(filter command line,$(origin CHECK_ODB)),,global_place)
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=flow/check_unconstrained RUN_LOG_NAME_STEM=check_unconstrained CHECK_ODB=$(CHECK_ODB)

check_floorplan: global_place
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT="flow/floorplan/check_floorplan.py $(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.odb $(RESULTS)/slices.csv" RUN_LOG_NAME_STEM=check_floorplan
