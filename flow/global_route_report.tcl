# Short report of the global-route stage's result, on its global-route parasitics, at SS, TT and FF:
# setup and hold worst slack and total negative slack, slew misses at the limit and inside the
# stage's 25% slew margin, capacitance misses at the limit. Each corner is read in a session of its
# own, on 5_1_grt.odb as the stage wrote it and with the constraints as sign-off's func mode reads
# them (flow/eco_common.tcl); the slack of every endpoint goes to RESULTS_DIR/5_1_grt_slack_CORNER.tsv.
# The report ends with an error when a slew pin is over the limit, a slew pin of a signal net inside
# the margin or a capacitance pin over its limit at any corner, so that no such block leaves the
# stage; pins of clock nets inside the margin are listed.
source flow/eco_common.tcl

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

if {[info exists ::env(CORNER_SESSION)]} {
  eco_corner_load 5_1_grt.odb
  set corner $::env(CORNER_SESSION)
  set name [dict get $names $corner]
  estimate_parasitics -global_routing
  eco_corner_constraints {estimate_parasitics -global_routing}

  lassign [eco_write_slack $::env(RESULTS_DIR)/5_1_grt_slack_$corner.tsv] setup_worst setup_total hold_worst hold_total
  puts [format "global route report %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $name $setup_worst $setup_total $hold_worst $hold_total]

  set report $::env(REPORTS_DIR)/5_1_grt_checks_$corner
  report_check_types -max_slew -violators -no_line_splits > ${report}_slew.rpt
  report_check_types -max_capacitance -violators -no_line_splits > ${report}_cap.rpt
  set slew [count_pins ${report}_slew.rpt]
  set cap [count_pins ${report}_cap.rpt]
  # inside the margin: the same check with every slew limit at 75% of the specification's 320 ps (the
  # library's limit on every pin); this session writes nothing, so the tighter limit stays here
  set_max_transition 240 [current_design]
  report_check_types -max_slew -violators -no_line_splits > ${report}_slew_margin.rpt
  set slew_margin [count_pins ${report}_slew_margin.rpt]

  # Pins on clock nets are the tree's: the stage's repairs do not touch clock nets, so those inside the
  # margin are listed apart, and fail the stage only over the limit.
  set clock_margin 0
  set chan [open ${report}_slew_margin.rpt]
  while {[gets $chan line] >= 0} {
    if {![string match "*(VIOLATED)" [string trim $line]]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
      error "global route report: line not read in ${report}_slew_margin.rpt: $line"
    }
    set slash [string last / $pin]
    if {$slash < 0} {
      continue
    }
    # the database keeps the brackets of instance names escaped, as the netlist has them
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "global route report: no instance for $pin in ${report}_slew_margin.rpt"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr clock_margin
      puts "global route report $name: clock net pin $pin inside the margin"
    }
  }
  close $chan

  set chan [open ${report}.txt w]
  puts $chan "$slew [expr {$slew_margin - $clock_margin}] $clock_margin $cap"
  close $chan
} else {
  set misses {}
  foreach corner $::env(CORNERS) {
    set name [dict get $names $corner]
    set report $::env(REPORTS_DIR)/5_1_grt_checks_$corner
    file delete ${report}.txt
    eco_corner_session flow/global_route_report.tcl $corner
    set chan [open ${report}.txt]
    set counts [gets $chan]
    close $chan
    if {![regexp {^(\d+) (\d+) (\d+) (\d+)$} $counts -> slew signal_margin clock_margin cap]} {
      error "global route report: ${report}.txt not read: $counts"
    }
    puts "global route report $name: $slew slew pins over 320 ps; over 240 ps (the 25% margin) $signal_margin on signal nets and $clock_margin on clock nets; $cap capacitance pins over their limit"
    if {$slew > 0 || $signal_margin > 0 || $cap > 0} {
      lappend misses "$name (${report}_slew_margin.rpt, ${report}_cap.rpt)"
    }
  }
  if {[llength $misses] > 0} {
    error "global route report: slew or capacitance misses leave the stage at [join $misses {, }]"
  }
}
