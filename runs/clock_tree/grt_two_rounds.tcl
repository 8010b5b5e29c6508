# Experiment: clock nets routed again alone inside a routing of every net, then the signal nets around
# them, as flow/global_route_repair.tcl does (runs/clock_tree.rst, Clock nets first). Writes the
# segments of the routing of every net (all.segments), of the clock nets alone in an own routing with
# the signals set aside (clock.segments), after the first round (xa.segments) and after the second
# (xb.segments), and heatmaps hXA and hXB. Run as grt_read_segments.tcl; compare the clock routes with
# clock_routes.py and the heatmaps with heat_summary.py.
read_db $::env(ODB)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.20
set t0 [clock seconds]
proc stamp {s} { puts "STAMP $s [expr {[clock seconds] - $::t0}] s" }
proc heat {f} {
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $f
}
set block [ord::get_db_block]
proc renew {net} {
  set name [$net getName]
  set new [odb::dbNet_create $::block "${name}_renew"]
  $new setSigType [$net getSigType]
  set ndr [$net getNonDefaultRule]
  if {$ndr ne "NULL"} { $new setNonDefaultRule $ndr }
  foreach it [$net getITerms] { $it disconnect; $it connect $new }
  foreach bt [$net getBTerms] { $bt disconnect; $bt connect $new }
  odb::dbNet_destroy $net
  $new rename $name
  return $new
}
pin_access
# the clock nets alone, signals set aside
set aside {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {CLOCK POWER GROUND} && ![$net isSpecial]} { $net setSpecial; lappend aside $net }
}
global_route
grt::write_segments clock.segments
heat hc.csv
foreach net $aside { $net clearSpecial }
stamp clock
global_route -congestion_iterations 30
stamp all
grt::write_segments all.segments
heat hA.csv
set clocks {}; set signals {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK"} { lappend clocks $net } else { lappend signals $net }
}
# round A: signal nets without pins, clock nets made anew
global_route -start_incremental
set saved {}
foreach net $signals { foreach it [$net getITerms] { lappend saved $it $net; $it disconnect } }
foreach net $clocks { renew $net }
global_route -end_incremental
stamp roundA
heat hXA.csv
grt::write_segments xa.segments
# round B: signal pins back
global_route -start_incremental
foreach {it net} $saved { $it connect $net }
global_route -end_incremental
stamp roundB
heat hXB.csv
grt::write_segments xb.segments
exit
