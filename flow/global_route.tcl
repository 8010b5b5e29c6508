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

# clock nets first
# On a first routing of every net the signals' congestion in the lane column pushed clock nets round it,
# whole regions of the tree arrived up to 40 ps late, and a region net's taps went over the slew limit;
# routed alone, the same tree kept its placement estimate (runs/clock_tree.rst). The clock nets are
# therefore routed here with every other net set aside, and flow/global_route_repair.tcl puts these
# routes in place of theirs from the stage's own routing.
set ::grt_clock_segments $::env(RESULTS_DIR)/5_1_grt_clock.segments
pin_access
set set_aside {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {CLOCK POWER GROUND} && ![$net isSpecial]} {
    $net setSpecial
    lappend set_aside $net
  }
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_nets.rpt
grt::write_segments $::grt_clock_segments
foreach net $set_aside {
  $net clearSpecial
}
puts "global route: [expr {[llength [[ord::get_db_block] getNets]] - [llength $set_aside]}] clock and supply nets routed alone"
