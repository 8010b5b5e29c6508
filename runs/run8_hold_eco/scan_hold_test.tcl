# Trial script of runs/run8_hold_eco.rst (not a stage of the flow): the global-route stage's scan-hold
# step on the tree's database (4_cts.odb). First global routing with the stage's settings, the plan of
# eco_local::hold_plan for scan shift inputs across clock gates under 30 ps, the chains of its first five
# pins inserted, legalised and routed incrementally as the stage does, then each new net's global-route
# guides counted and the five pins' hold paths reported. The detailed placement before the plan stands
# for the stage's earlier legalisations: without it, insert_buffer -location stopped the session with
# a floating-point exception in the legaliser (first run of this script).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source flow/global_route.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/t13_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
source flow/eco_common.tcl
source flow/eco_local.tcl
eco_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
detailed_placement
set plans [eco_local::hold_plan t13 30 25 eco_local::scan_across_gates]
puts "T13 plans [llength $plans]: [lrange $plans 0 9]"
set plans [lrange $plans 0 4]
set n [eco_local::hold_insert $plans]
puts "T13 inserted $n"
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set guided 0
set bare 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match eco_hold_net_* [$net getName]]} { continue }
  set g [llength [$net getGuides]]
  puts "T13 net [$net getName] guides $g"
  if {$g > 0} { incr guided } else { incr bare }
}
puts "T13 result: $guided new nets with guides, $bare without"
foreach plan $plans {
  report_checks -path_delay min -to [get_pins [string map {[ \\[ ] \\]} [lindex $plan 0]]] -format full_clock_expanded
}
