# Trial script of runs/run8_hold_eco.rst (not a stage of the flow): one hold chain inserted by
# eco_local::hold_insert on the global-route stage's database. ECO_LOCAL may name another copy of
# flow/eco_local.tcl, such as the one before the guard, and PLACE_FIRST=1 runs a detailed placement
# before the plan, as the stage's legalisations do.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source flow/eco_common.tcl
if {[info exists ::env(ECO_LOCAL)]} {
  source $::env(ECO_LOCAL)
} else {
  source flow/eco_local.tcl
}
eco_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[info exists ::env(PLACE_FIRST)] && $::env(PLACE_FIRST)} {
  detailed_placement
}

# the stage left no scan shift input across gates under its 30 ps, so the plan takes 60 ps
set plans [lrange [eco_local::hold_plan guard 60 25 eco_local::scan_across_gates] 0 0]
puts "guard test: inserting the chain of $plans"
set inserted [eco_local::hold_insert $plans]
puts "guard test: $inserted buffers inserted, session still running"
