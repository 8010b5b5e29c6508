export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/floorplan/slices.tcl
export PRE_GLOBAL_PLACE_TCL = flow/channel_blockages.tcl
export PLACE_DENSITY = 0.62

# a site of padding on each side of every cell in global and detailed placement; run 4's routing
# left 3.1 markers in each 2.16 um bin with 18 or more signal pins per um2, against 0.2 below 8
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# timing-driven placement first strips the synthesis buffers, and its virtual repair of the nets
# left with 2,000 to 18,000 loads had not finished after 15 minutes, so timing is left to the
# repair after placement
export GPL_TIMING_DRIVEN = 0

export POST_GLOBAL_PLACE_TCL = flow/connect_supplies.tcl
export POST_RESIZE_TCL = flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/repair_setup.tcl

# repair_design works to 80% of the slew and capacitance limits: on run 3's extracted wires 1,207
# pins at the slow corner were over the 320 ps limit, most on scan flop outputs in the syndrome
# slices whose routes had detoured around markers
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
