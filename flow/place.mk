export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/floorplan/slices.tcl
export PRE_GLOBAL_PLACE_TCL = flow/channel_blockages.tcl
# the movable cells, inflated for routability, take about 13,700 um2 of the 24,080 um2 free in
# the frozen core. at 0.62 they needed 92% of it, and the placer either diverged or spread the logic
# to 1.32 m of wire (release run 7's first try); at 0.70 it converges at overflow 0.10 with 0.87 m
export PLACE_DENSITY = 0.70

# a site of padding on each side of every cell in global and detailed placement, as the router's
# markers gather in pin-dense bins (runs/run6_route.rst)
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# timing-driven placement first strips the synthesis buffers, and its virtual repair of the nets
# left with 2,000 to 18,000 loads had not finished after 15 minutes, so timing is left to the
# repair after placement
export GPL_TIMING_DRIVEN = 0

export POST_GLOBAL_PLACE_TCL = flow/port_buffers.tcl
export POST_RESIZE_TCL = flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/repair_setup.tcl

# repair_design works to 80% of the slew and capacitance limits, since routes that detour around
# markers come out longer than their estimate (runs/run4_route.rst)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
