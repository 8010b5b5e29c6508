# Trial script of runs/run8_hold_eco.rst (not a stage of the flow): hold slack of every scan shift
# input (SI) within 80 ps of a miss, at the worst of the corners loaded, with its launching pin and
# whether launch and capture sit below different clock gates (eco_local::clock_gate). Run through
# the flow's `run` target with flow/route.mk, CORNERS='slow typical fast', HOLD_DB the database's
# name without .odb in the results folder, and HOLD_SPEF an extraction to read at every corner, or
# empty for the global-route estimate. Writes HOLD_DB_si.txt: endpoint, start, slack (ps), across.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_DB).odb $::env(HOLD_DB).sdc
source flow/eco_common.tcl
eco_constraints
source flow/eco_local.tcl
set_propagated_clock [all_clocks]
if {$::env(HOLD_SPEF) eq ""} {
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
}
set rows {}
foreach path [find_timing_paths -path_delay min -slack_max 80 -group_path_count 1000000 \
                -endpoint_path_count 1 -sort_by_slack] {
  set end [get_property $path endpoint]
  if {[string match */SI [get_full_name $end]]} {
    lappend rows [list $end [get_property $path startpoint] [get_property $path slack]]
  }
}
set stream [open $::env(HOLD_DB)_si.txt w]
foreach row $rows {
  lassign $row end start slack
  puts $stream [list [get_full_name $end] [get_full_name $start] $slack \
    [expr {[eco_local::clock_gate $end] ne [eco_local::clock_gate $start]}]]
}
close $stream
puts "scan hold slack: [llength $rows] SI endpoints within 80 ps written to $::env(HOLD_DB)_si.txt"
