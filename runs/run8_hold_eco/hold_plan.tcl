# Trial script of runs/run8_hold_eco.rst (not a stage of the flow): the plan of a hold ECO on a routed
# block. Run through the flow's `run` target with flow/route.mk and CORNERS='slow typical fast', it
# reads 5_route.odb, extracts it, times it at SS, TT and FF, and plans a chain of hold buffers in front
# of every endpoint pin whose hold slack at any corner is under ECO_HOLD_MARGIN (5 ps unless set), as
# long as the miss needs at the fastest buffer delay and no longer than the pin's setup slack allows
# at the slowest, less 10 ps (flow/eco_local.tcl). It writes the plan to 5_7_eco_hold_plan.txt (one
# line each: pin, tab, number of buffers) and no database: a database written after an extraction
# carries wire ends that its DEF does not give (flow/eco_vt.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/eco_common.tcl
eco_constraints
source flow/eco_local.tcl
eco_extract 5_7_eco_hold

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]
set setup_margin 10.0
eco_report "hold, routed"
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end \
    > $::env(REPORTS_DIR)/5_7_eco_hold_${corner}_ends.rpt
}

set plans [eco_local::hold_plan "routed" $hold_margin $setup_margin]
set stream [open $::env(RESULTS_DIR)/5_7_eco_hold_plan.txt w]
set buffers 0
foreach plan $plans {
  lassign $plan name count
  puts $stream "$name\t$count"
  incr buffers $count
}
close $stream
puts "eco hold: [llength $plans] endpoints, $buffers buffers planned (5_7_eco_hold_plan.txt)"
