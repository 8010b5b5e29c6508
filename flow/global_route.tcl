# M6 is the only horizontal layer over the row buffers, so it keeps more of its tracks for global
# routing than the platform's 0.25 (runs/run1_global_route.rst)
set_global_routing_layer_adjustment M6 0.10

# the last overflow sat in the GCell columns of the M5 strap pairs in the lane column, so the
# horizontal M2 and M4 spare a fifth of their tracks instead of a quarter (runs/run6_route.rst)
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.20

# the flow's repairs after the first global routing are skipped, as flow/global_route_repair.tcl
# makes them in its own order, with slew last
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# the slice registers are FIRM, so a larger flop cannot be legalised in place
set_dont_use {SDFHx2_* SDFHx3_* SDFHx4_* SDFLx2_* SDFLx3_* SDFLx4_*}
