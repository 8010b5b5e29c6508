include $(dir $(DESIGN_CONFIG))config.mk

# clock wires estimated on M5 in every stage from the tree on
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# global route: the flow's repairs skipped, the port registers' clocks and the repairs in order after it
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_repair.tcl
# the typical corner, for the global-route stage's report at SS, TT and FF (flow/global_route_report.tcl)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the final report of each stage costs minutes at this size, and the last stage writes its own
export SKIP_REPORT_METRICS = 1

# final report: supply resistance on M8 and M9, then slack per corner from the extracted parasitics
export PRE_FINAL_REPORT_TCL = flow/floorplan/supply_rc.tcl
export POST_FINAL_REPORT_TCL = flow/final_report.tcl
