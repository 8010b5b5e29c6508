# Short report of the global-route stage's result, on its global-route parasitics, at SS, TT and FF:
# setup and hold worst slack and total negative slack, slew misses at the limit and inside the
# stage's 25% slew margin, capacitance misses at the limit. A session of its own, with the three
# corners loaded (the flow's stages load SS and FF only); it reads 5_1_grt.odb as the stage wrote it
# and the constraints as the repair sessions read them. It ends with an error when a slew pin is over
# the limit, a slew pin of a signal net inside the margin or a capacitance pin over its limit, so that
# no such block leaves the stage; pins of clock nets inside the margin are listed.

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
# Pins on clock nets are the tree's: the stage's repairs do not touch clock nets, so those inside the
# margin are listed apart, and fail the stage only over the limit.
set clock_margin 0
set chan [open ${report}_slew_margin.rpt]
while {[gets $chan line] >= 0} {
  if {![string match "*(VIOLATED)" [string trim $line]]} {
    continue
  }
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
    error "global route report: line not read in ${report}_slew_margin.rpt: $line"
  }
  set slash [string last / $name]
  if {$slash < 0} {
    continue
  }
  # the database keeps the brackets of instance names escaped, as the netlist has them
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  }
  if {$inst eq "NULL"} {
    error "global route report: no instance for $name in ${report}_slew_margin.rpt"
  }
  set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    incr clock_margin
    puts "global route report: clock net pin $name inside the margin"
  }
}
close $chan
set signal_margin [expr {$slew_margin - $clock_margin}]
puts "global route report: $slew slew pins over 320 ps; over 240 ps (the 25% margin) $signal_margin on signal nets and $clock_margin on clock nets; $cap capacitance pins over their limit; all corners"
if {$slew > 0 || $signal_margin > 0 || $cap > 0} {
  error "global route report: slew or capacitance misses leave the stage (${report}_slew_margin.rpt, ${report}_cap.rpt)"
}
