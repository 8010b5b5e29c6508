# Hold repair of the ECO's repair session (flow/eco.tcl) on the view that the session reads back.
#
# The resizer's hold repair re-estimates nets from placement while it works: on run 7, after the
# extraction was read back, it started from -44.3 ps at FF and ended at +8.0 ps with no cell
# inserted or resized, and the read-back view still gave -44.3 ps. So the hold misses that are left
# after its first round are repaired here, at each endpoint, on the timing as it stands:
# - every endpoint with a hold slack under the margin (worst over the corners) gets a chain of
#   hold buffers in front of its pin, placed at the pin and legalised with the other new cells;
# - the chain is as long as the miss needs at the fastest buffer delay, and no longer than the
#   endpoint's setup slack allows at the slowest, less the setup margin;
# - output ports are not buffered here (their nets keep their port names) and are listed.
# The buffer delays are those of BUFx2_ASAP7_75t_R with one load close by, taken from run 7's
# database on placement estimates: 11.2 to 11.4 ps at FF and 28.0 ps at SS (setup, falling).

namespace eval eco_hold {
  variable cell BUFx2_ASAP7_75t_R
  # per buffer: hold gained at the fastest corner, setup lost at the slowest (ps)
  variable fast_delay 11.0
  variable slow_delay 30.0
  variable max_chain 12
}

# Inserts the chains; returns the number of buffers inserted. Margins in ps.
proc eco_hold::repair {label hold_margin setup_margin} {
  variable cell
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
    if {$setup eq "" || [string is alpha $setup]} {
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
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set location [[$iterm getInst] getLocation]
      lassign $location x y
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set where [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $where \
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
