# The stock report reads the extracted parasitics for the first corner only, which leaves the fast
# corner's hold on estimates, so each corner reads them again before its slack is reported.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# slack per corner in ps; the timer's own figures are in seconds
set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
puts $report "corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps"
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach {kind path} {worst max total max worst min total min} {
    if {$kind eq "worst"} {
      lappend figures [expr {[sta::worst_slack_scene $scene $path] * 1e12}]
    } else {
      lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $path] * 1e12}]
    }
  }
  puts $report [format "%s %.1f %.1f %.1f %.1f" $corner {*}$figures]
}
close $report

foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/6_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/6_hold_$corner.rpt
}
