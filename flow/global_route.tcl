# M6 is the only horizontal layer over the row buffers, where the write data and the traffic
# between the west columns and the channels cross, so it keeps more of its tracks for global
# routing than the platform's 0.25. Raising the adjustments of M2 to M4 (0.40, 0.35, 0.30 and
# 0.55, 0.45, 0.35) left overflow after 30 extra iterations in the lane slices, so they stay at 0.25.
set_global_routing_layer_adjustment M6 0.10

# With the slice registers in every row (runs 5 and 6), the last overflow was horizontal, one track in 16 to
# 35 GCells, all in the GCell columns of the M5 strap pairs at x 218.9 and 228.6 um in the lane column, and
# it outlasted 90 extra iterations and three clock nets stripped of their rule. The horizontal M2 and M4 give
# the global router a fifth of their tracks less to spare instead of a quarter.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.20

# The flow's repairs after the first global routing are skipped: flow/global_route_repair.tcl
# (POST_GLOBAL_ROUTE_TCL) makes them in its own order and with its own margins, and repairs slew
# last, which the flow's order did not (run 7's routed block, runs/run7_route.rst). Before that, this
# stage repaired hold 5 ps past zero here (runs 3 to 7 and release 1.0).
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# The slice registers are placed FIRM, so a larger flop cannot be legalized in place: in run 4's
# first try, repair here sized one up to SDFHx2 over a tap cell and the stage's placement check
# failed. Repair from here on keeps the flops at their size and buffers their nets instead.
set_dont_use {SDFHx2_* SDFHx3_* SDFHx4_* SDFLx2_* SDFLx3_* SDFLx4_*}
