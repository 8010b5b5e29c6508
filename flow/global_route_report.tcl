# Short report of the global-route stage's result, on its global-route parasitics, at SS, TT and FF:
# setup and hold worst slack and total negative slack, slew misses at the limit and inside the
# stage's 25% slew margin, capacitance misses at the limit. A session of its own, with the three
# corners loaded (the flow's stages load SS and FF only); it reads 5_1_grt.odb as the stage wrote it
# and the constraints as the repair sessions read them. It ends with an error when a slew miss is
# left inside the margin or a capacitance miss at the limit, so that no such block leaves the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source flow/eco_common.tcl
eco_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set names {slow SS typical TT fast FF}
proc count_pins {file} {
  # pins listed by report_check_types -violators: lines whose last word is (VIOLATED)
  set count 0
  set chan [open $file]
  while {[gets $chan line] >= 0} {
    if {[string match "*(VIOLATED)" [string trim $line]]} {
      incr count
    }
  }
  close $chan
  return $count
}
set report $::env(REPORTS_DIR)/5_1_grt_checks
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "global route report %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    [dict get $names $corner] \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
report_check_types -max_slew -violators -no_line_splits > ${report}_slew.rpt
report_check_types -max_capacitance -violators -no_line_splits > ${report}_cap.rpt
set slew [count_pins ${report}_slew.rpt]
set cap [count_pins ${report}_cap.rpt]
# inside the margin: the same check with every slew limit at 75% of the specification's 320 ps (the
# library's limit on every pin); this session writes nothing, so the tighter limit stays here
set_max_transition 240 [current_design]
report_check_types -max_slew -violators -no_line_splits > ${report}_slew_margin.rpt
set slew_margin [count_pins ${report}_slew_margin.rpt]
puts "global route report: $slew slew pins over 320 ps, $slew_margin over 240 ps (the 25% margin), $cap capacitance pins over their limit, all corners"
if {$slew_margin > 0 || $cap > 0} {
  error "global route report: slew or capacitance misses leave the stage (${report}_slew_margin.rpt, ${report}_cap.rpt)"
}
