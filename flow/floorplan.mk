# outline, macro row and slice columns, generated from the synthesized netlist before this stage
-include $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)/outline.mk

# scan flops replace the plain ones first, since the slice placement fixes them at their own size
export POST_FLOORPLAN_TCL = flow/scan/replace_flops.tcl
export MACRO_PLACEMENT_TCL = flow/floorplan/macros.tcl
export POST_MACRO_PLACE_TCL = flow/floorplan/pins.tcl
export TAPCELL_TCL = flow/floorplan/tapcell.tcl
export PDN_TCL = flow/floorplan/pdn.tcl
