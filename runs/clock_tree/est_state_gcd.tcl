# Experiment: the resizer's parasitics estimate after the global-route stage's clock-first rounds
# (flow/global_route_repair.tcl), on the flow's small example design. Run from $FLOW_HOME after
# 'make DESIGN_CONFIG=designs/asap7/gcd/config.mk WORK_HOME=/tmp/gcdrun cts':
#   TMODE=none|after|before [TRESET=1] make DESIGN_CONFIG=designs/asap7/gcd/config.mk \
#     WORK_HOME=/tmp/gcdrun run RUN_SCRIPT=<this file> RUN_LOG_NAME_STEM=t_<mode>
# TMODE none: no rounds; after: rounds after a global-route estimate; before: rounds before any
# estimate. TRESET=1 puts an estimate from placement between the rounds and the last global-route
# estimate. Results (2026-12-28): none, before, and after with TRESET reach "TEST done"; after without
# TRESET stops in repair_design with EST-0104 (inconsistent parasitics state).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
pin_access
global_route
set_propagated_clock [all_clocks]
set mode $::env(TMODE)
if {$mode ni {none after before}} { error "TMODE $mode: none, after or before" }
if {$mode ne "before"} { estimate_parasitics -global_routing }
set block [ord::get_db_block]
set clocks {}; set signals {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK"} { lappend clocks $net } else { lappend signals $net }
}
if {$mode ne "none"} {
  global_route -start_incremental
  set cp {}; set sp {}
  foreach net $clocks { foreach it [$net getITerms] { lappend cp $it $net; $it disconnect } }
  foreach net $signals { foreach it [$net getITerms] { lappend sp $it $net; $it disconnect } }
  global_route -end_incremental
  global_route -start_incremental
  foreach {it net} $cp { $it connect $net }
  global_route -end_incremental
  global_route -start_incremental
  foreach {it net} $sp { $it connect $net }
  global_route -end_incremental
}
if {[info exists ::env(TRESET)]} { estimate_parasitics -placement }
estimate_parasitics -global_routing
puts "TEST repair_design"
repair_design
puts "TEST done"
