# Hold paths of every scan shift input (SI) and scan_out port at SS and FF, in the repair sessions'
# constraints, for scan_hold_movement.py. Run through the flow's `run` target with flow/route.mk;
# HOLD_DB names the database in the results folder (without .odb, its SDC beside it), HOLD_SPEF an
# extraction read at every corner or empty for the global-route estimate, HOLD_OUT the table written.

file delete $::env(HOLD_OUT)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_DB).odb $::env(HOLD_DB).sdc
source flow/eco_common.tcl
eco_constraints
source flow/eco_local.tcl
set_propagated_clock [all_clocks]

# The global-route estimate needs the database's own routes: a fresh routing would not be the one
# that the stage repaired on, so the session stops when the database carries none.
if {$::env(HOLD_SPEF) eq ""} {
  if {![grt::have_routes]} {
    error "scan hold paths: $::env(HOLD_DB).odb carries no global routes"
  }
  puts "scan hold paths: global routes read from $::env(HOLD_DB).odb"
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "scan hold paths: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

# The hold uncertainty of the constraints (8 ps on every clock) enters the required time. The path
# ends give no launch clock arrival and no reconvergence credit, so both are solved from the
# required time and the clock skew, and checked on sample reports below.
set uncertainty 8.0
set shift_inputs [get_pins -hierarchical */SI]
set scan_outputs [get_ports scan_out*]
set ends [concat $shift_inputs $scan_outputs]
puts "scan hold paths: [llength $shift_inputs] SI pins, [llength $scan_outputs] scan_out ports"

# numbers first: a later query or report updates timing and frees the path ends
set rows {}
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -to $ends -scenes $corner \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set slack [expr {[$path slack] * 1e12}]
    set arrival [expr {[$path data_arrival_time] * 1e12}]
    set required [expr {[$path data_required_time] * 1e12}]
    set capture [expr {[$path target_clk_delay] * 1e12}]
    if {[$path is_check]} {
      set kind check
      set check [expr {[$path margin] * 1e12}]
      set crpr [expr {$capture + $uncertainty + $check - $required}]
      set launch [expr {[$path clk_skew] * 1e12 + $capture + $crpr + $uncertainty}]
    } elseif {[$path is_output_delay]} {
      set kind output
      set check [expr {[$path margin] * 1e12}]
      set crpr NA
      set launch NA
    } else {
      error "scan hold paths: [get_full_name $end] at $corner is neither a check nor an output delay"
    }
    # an input port launches at its input delay, from its reference pin's clock arrival
    if {[string first / [get_full_name $start]] < 0} {
      set launch [expr {[[$path path] start_path] eq "NULL" ? "NA" : [[[$path path] start_path] arrival] * 1e12}]
    }
    lappend rows [list $corner $end $start $kind $slack $arrival $required $check $capture $launch $crpr]
  }
}

# Sample reports: the launch and capture clock arrivals, the reconvergence credit, the library hold
# time and the slack solved above must match the full report of the path to 0.01 ps.
proc report_value {text pattern} {
  if {![regexp -line $pattern $text -> value]} {
    error "scan hold paths: no match for {$pattern} in the sample report:\n$text"
  }
  return $value
}
# time column of the first report line that holds TEXT
proc report_time {report text} {
  foreach line [split $report \n] {
    if {[string first $text $line] >= 0 && [regexp {^\s*\S+\s+(\S+)} $line -> value]} {
      return $value
    }
  }
  error "scan hold paths: no line with {$text} in the sample report:\n$report"
}
set sample 0
set checked 0
foreach row $rows {
  lassign $row corner end start kind slack arrival required check capture launch crpr
  set start_cell [file dirname [get_full_name $start]]
  set end_cell [file dirname [get_full_name $end]]
  if {$kind ne "check" || [string first / [get_full_name $start]] < 0 || $start_cell eq $end_cell
      || [incr sample] % 2500 != 1} {
    continue
  }
  sta::redirect_string_begin
  report_checks -path_delay min -to $end -scenes $corner -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set reported [dict create \
    launch [report_time $text " $start_cell/CLK ("] \
    capture [report_time $text " $end_cell/CLK ("] \
    crpr [expr {-[report_value $text {^\s+(\S+)\s+\S+\s+clock reconvergence pessimism$}]}] \
    check [report_value $text {^\s+(\S+)\s+\S+\s+library hold time$}] \
    slack [report_value $text {^\s+(\S+)\s+slack \((?:MET|VIOLATED)\)$}]]
  foreach {name value} [list launch $launch capture $capture crpr $crpr check $check slack $slack] {
    if {abs([dict get $reported $name] - $value) > 0.011} {
      error [format "scan hold paths: %s at %s: %s %.3f ps solved, %s ps reported" \
        [get_full_name $end] $corner $name $value [dict get $reported $name]]
    }
  }
  incr checked
}
if {$checked == 0} {
  error "scan hold paths: no sample report checked"
}

# clock gates above launch and capture, or with HOLD_GROUP=tap the taps above them (as the
# global-route stage's scan step decides them since the tree of flow/clock_tree.tcl)
set group_of eco_local::clock_gate
if {[info exists ::env(HOLD_GROUP)] && $::env(HOLD_GROUP) eq "tap"} {
  set group_of eco_local::clock_tap
}
set gates {}
set stream [open $::env(HOLD_OUT) w]
puts $stream [join {corner endpoint startpoint kind across end_gate start_gate slack arrival required check capture launch crpr} \t]
set found {}
foreach row $rows {
  lassign $row corner end start kind slack arrival required check capture launch crpr
  foreach pin [list $end $start] {
    set name [get_full_name $pin]
    if {![dict exists $gates $name]} {
      dict set gates $name [$group_of $pin]
    }
  }
  set end_gate [dict get $gates [get_full_name $end]]
  set start_gate [dict get $gates [get_full_name $start]]
  set across [expr {$end_gate ne $start_gate}]
  set fields [list $corner [get_full_name $end] [get_full_name $start] $kind $across $end_gate $start_gate]
  foreach value [list $slack $arrival $required $check $capture $launch $crpr] {
    lappend fields [expr {$value eq "NA" ? "NA" : [format %.3f $value]}]
  }
  puts $stream [join $fields \t]
  dict set found $corner [get_full_name $end] 1
}

# endpoints without a hold path are written as such, so that the comparison sees them
foreach corner $::env(CORNERS) {
  set missing 0
  foreach pin $ends {
    if {![dict exists $found $corner [get_full_name $pin]]} {
      puts $stream [join [list $corner [get_full_name $pin] {} none {} {} {} NA NA NA NA NA NA NA] \t]
      incr missing
    }
  }
  puts "scan hold paths: $corner [dict size [dict get $found $corner]] endpoints with a hold path, $missing without"
}
close $stream
puts "scan hold paths: $checked sample paths match their reports; [llength $rows] paths written to $::env(HOLD_OUT)"
