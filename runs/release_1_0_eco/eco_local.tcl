# Local repairs of the ECO's repair session (flow/eco.tcl) on the view that the session reads back.
#
# The resizer re-estimates from placement each net that it examines or changes, so on the view that
# the session reads back from the extraction its hold and slew repairs see misses and then mend
# only their own estimate. On run 7, after the read-back:
# - repair_timing -hold started from -44.3 ps at FF and ended at +8.0 ps with no cell inserted or
#   resized, and the read-back view still gave -44.3 ps;
# - repair_design found 57 to 59 slew misses, inserted 0 to 2 buffers, and 42 pins still missed the
#   320 ps limit read back (worst 680 ps; long nets estimated well below their extraction).
# The two procedures below repair those misses on the timing as it stands, without re-estimating:
# - eco_local::hold gives every endpoint with a hold slack under the margin (worst over the corners)
#   a chain of hold buffers in front of its pin, placed at the pin. The chain is as long as the miss
#   needs at the fastest buffer delay, and no longer than the endpoint's setup slack allows at the
#   slowest, less the setup margin. Output ports are not buffered (their nets keep the port names)
#   and are listed.
# - eco_local::slew puts a strong buffer at the driver of every net with a slew or capacitance miss,
#   driving all of the net's loads, so that the driver sees a short net and the buffer the long one.
#   Nets driven by an input port are listed, not buffered.
# New cells are placed at the pins and legalised with the other new cells in flow/eco.tcl.
# The hold buffer delays are those of BUFx2_ASAP7_75t_R with one load close by, taken from run 7's
# database on placement estimates: 11.2 to 11.4 ps at FF and 28.0 ps at SS (setup, falling).

namespace eval eco_local {
  variable hold_cell BUFx2_ASAP7_75t_R
  # per hold buffer: hold gained at the fastest corner, setup lost at the slowest (ps)
  variable fast_delay 11.0
  variable slow_delay 30.0
  variable max_chain 12
  variable slew_cell BUFx6f_ASAP7_75t_L
}

proc eco_local::where {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Inserts the hold chains; returns the number of buffers inserted. Margins in ps.
proc eco_local::hold {label hold_margin setup_margin} {
  variable hold_cell
  variable fast_delay
  variable slow_delay
  variable max_chain
  # endpoints and slacks first: a pin property query below updates timing, which frees path ends
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  set plans {}
  set short 0
  set skipped {}
  foreach end $ends {
    lassign $end pin hold
    set need [expr {int(ceil(($hold_margin - $hold) / $fast_delay))}]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup > $max_chain * $slow_delay + $setup_margin} {
      set room $max_chain
    } else {
      set room [expr {int(floor(($setup - $setup_margin) / $slow_delay))}]
    }
    set count [expr {min($need, $room, $max_chain)}]
    if {$count < $need} {
      incr short
    }
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $count <= 0} {
      lappend skipped [format "%s (hold %.1f ps, setup %s ps)" [get_full_name $pin] $hold $setup]
      continue
    }
    lappend plans [list $pin $iterm $count]
  }
  set inserted 0
  foreach plan $plans {
    lassign $plan pin iterm count
    set location [where $iterm]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -location $location \
        -buffer_name eco_hold_ -net_name eco_hold_net_
      incr inserted
    }
  }
  puts [format "eco hold %s: %d endpoints under %.1f ps, %d buffers at %d endpoints, %d short of their need for setup" \
    $label [llength $ends] $hold_margin $inserted [llength $plans] $short]
  foreach line $skipped {
    puts "eco hold $label: not buffered: $line"
  }
  return $inserted
}

# Buffers the nets with a slew or capacitance miss at their driver; returns the number of buffers.
# The misses are read from the checker's own report, written to FILE.
proc eco_local::slew {label file} {
  variable slew_cell
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $file
  set stream [open $file]
  set nets [dict create]
  set pins [dict create]
  set unparsed 0
  while {[gets $stream line] >= 0} {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
      incr unparsed
      continue
    }
    dict set pins $name 1
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      incr unparsed
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  close $stream
  if {$unparsed > 0} {
    error "eco slew $label: $unparsed lines of $file not read"
  }
  set inserted 0
  set skipped {}
  dict for {name net} $nets {
    set driver "NULL"
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      lappend skipped $name
      continue
    }
    insert_buffer -buffer_cell $slew_cell -net $net -location [where $driver] \
      -buffer_name eco_slew_ -net_name eco_slew_net_
    incr inserted
  }
  puts "eco slew $label: [dict size $pins] pins over their slew or capacitance limit on [dict size $nets] nets, $inserted buffers"
  foreach name $skipped {
    puts "eco slew $label: not buffered (no cell drives it): $name"
  }
  return $inserted
}
