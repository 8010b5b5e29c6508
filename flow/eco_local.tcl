namespace eval eco_local {
  variable hold_cell BUFx2_ASAP7_75t_R
  # per hold buffer: hold gained at FF and setup lost at SS (ps), rounded from a BUFx2 with one
  # load close by on run 7's placement estimates (11.2 to 11.4 ps and 28.0 ps)
  variable fast_delay 11.0
  variable slow_delay 30.0
  variable max_chain 12
  variable legalised 0
}

# on global-route parasitics insert_buffer -location legalises the new cell, and stops the session
# with a floating-point exception when no detailed placement has set the legaliser up, so each
# detailed placement that ends is noted
proc eco_local::placed {command code result op} {
  variable legalised
  if {$code == 0} {
    set legalised 1
  }
}
trace add execution ::dpl::detailed_placement_cmd leave eco_local::placed

proc eco_local::where {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Plans the hold chains: returns one {pin count} pair for each endpoint under the hold margin that
# can take a buffer, the pin by its full name. Margins in ps. With ACCEPT, a command prefix, only the
# endpoints for which `{*}$accept endpoint_pin startpoint_pin` returns true are planned.
proc eco_local::hold_plan {label hold_margin setup_margin {accept {}}} {
  variable fast_delay
  variable slow_delay
  variable max_chain
  # endpoints and slacks first: a pin property query below updates timing, which frees path ends
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path endpoint] [get_property $path startpoint] \
      [get_property $path slack]]
  }
  set plans {}
  set short 0
  set skipped {}
  set declined 0
  foreach end $ends {
    lassign $end pin start hold
    if {[llength $accept] > 0 && ![{*}$accept $pin $start]} {
      incr declined
      continue
    }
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
    lappend plans [list [get_full_name $pin] $count]
  }
  puts [format "eco hold %s: %d endpoints under %.1f ps, %d of them not taken, %d planned, %d short of their need for setup" \
    $label [llength $ends] $hold_margin $declined [llength $plans] $short]
  foreach line $skipped {
    puts "eco hold $label: not buffered: $line"
  }
  return $plans
}

# The clock gate (ICG) nearest above the clock pin of the instance of PIN, through the tree's
# buffers: its name, "root" where no gate is met before the clock's source, "port" for a pin that
# is a port of the block, or "other MASTER" where a cell other than a buffer drives the clock net.
proc eco_local::clock_gate {pin} {
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
    return port
  }
  set clock [[$iterm getInst] findITerm CLK]
  if {$clock eq "NULL"} {
    return "other [[[$iterm getInst] getMaster] getName]"
  }
  set net [$clock getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {![string match BUF* $master] || $input eq "NULL"} {
      return "other $master"
    }
    set net [$input getNet]
  }
  return root
}

# The tap above the clock pin of the instance of PIN (flow/clock_tree.tcl names them *_tap_N): its
# name, "root" where the clock's source comes first, or "port" for a pin that is a port of the block.
proc eco_local::clock_tap {pin} {
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
    return port
  }
  set net [[[$iterm getInst] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return root
    }
    if {[regexp {_tap_\d+$} [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return root
}

# True for a scan shift input (SI) whose launching flop sits below another clock gate than its own
# flop (release run 4's criterion, which the scripts of runs/run8_hold_eco use)
proc eco_local::scan_across_gates {end start} {
  if {![string match */SI [get_full_name $end]]} {
    return 0
  }
  return [expr {[clock_gate $end] ne [clock_gate $start]}]
}

# True for a scan shift input (SI) whose launching flop hangs below another tap than its own flop.
proc eco_local::scan_across_taps {end start} {
  if {![string match */SI [get_full_name $end]]} {
    return 0
  }
  return [expr {[clock_tap $end] ne [clock_tap $start]}]
}

# Inserts the chains of a plan (eco_local::hold_plan), each at its pin; returns the number of
# buffers inserted.
proc eco_local::hold_insert {plans} {
  variable hold_cell
  variable legalised
  if {!$legalised && [llength $plans] > 0} {
    puts "eco hold: no detailed placement earlier in the session, one runs before the first insertion"
    detailed_placement
  }
  set inserted 0
  foreach plan $plans {
    lassign $plan name count
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set location [where [sta::sta_to_db_pin $pin]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -location $location \
        -buffer_name eco_hold_ -net_name eco_hold_net_
      incr inserted
    }
  }
  return $inserted
}
