# After the stock report, 6_final.odb is timed on 6_final.spef at each corner in a session of its own
# (flow/eco_common.tcl): slack per corner in 6_corners.rpt, each corner's worst paths, and the slack of
# every endpoint in RESULTS_DIR/6_final_slack_CORNER.tsv.
source flow/eco_common.tcl

if {[info exists ::env(CORNER_SESSION)]} {
  eco_corner_load 6_final.odb
  set corner $::env(CORNER_SESSION)
  read_spef $::env(RESULTS_DIR)/6_final.spef
  eco_corner_constraints {read_spef $::env(RESULTS_DIR)/6_final.spef}

  # slack in ps
  set figures [eco_write_slack $::env(RESULTS_DIR)/6_final_slack_$corner.tsv]
  set report [open $::env(REPORTS_DIR)/6_corners.rpt a]
  puts $report [format "%s %.1f %.1f %.1f %.1f" $corner {*}$figures]
  close $report

  report_checks -path_delay max -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/6_setup_$corner.rpt
  report_checks -path_delay min -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/6_hold_$corner.rpt
} else {
  set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
  puts $report "corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps"
  close $report
  foreach corner $::env(CORNERS) {
    eco_corner_session flow/final_report.tcl $corner
  }
}
