source flow/eco_common.tcl
source flow/eco_local.tcl
source flow/port_clock.tcl

# margins in % and ps, global by name as the flow sources this script inside a procedure
# Slew and capacitance are repaired 25% inside their limits, as the extraction runs up to 1.27 times
# the fitted estimate on long nets (95th percentile, runs/rc_calibration.rst). Setup 25 ps at SS, about
# 2.5% of the period, covers the error left on a path's few long nets.
set ::grt_slew_margin 25
set ::grt_cap_margin 25
set ::grt_setup_margin 25
set ::grt_hold_margin 10
set ::grt_scan_hold_margin 30
set ::grt_congestion $::env(REPORTS_DIR)/congestion_post_porpoise

proc grt_report {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "global route %s: %s setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  report_tns
  puts [format "global route %s: %d slew and %d capacitance misses at the limits" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# cells that moved or were added are legalised, and the nets that this changed are routed again
proc grt_legalise {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file ${::grt_congestion}_$label.rpt
  estimate_parasitics -global_routing
}

proc grt_repair_design {label} {
  log_cmd repair_design -slew_margin $::grt_slew_margin -cap_margin $::grt_cap_margin \
    -max_wire_length $::rc_max_wire_length
  grt_legalise $label
  grt_report $label
}

# Pins inside the slew margin, in three kinds: output ports, pins of clock nets (the tree's, which no
# repair here touches) and the rest, which the slew repair acts on. Every pin's limit is the library's
# 320 ps, the specification's limit, so the pins are listed with the design's limit lowered by the
# margin and the limit is then set back. Returns {rest clock ports}.
proc grt_margin_pins {label} {
  set file $::env(REPORTS_DIR)/5_1_grt_margin_$label.rpt
  set_max_transition [expr {320.0 * (100 - $::grt_slew_margin) / 100}] [current_design]
  report_check_types -max_slew -violators -no_line_splits > $file
  set_max_transition 320 [current_design]
  set rest 0
  set clock 0
  set ports {}
  set chan [open $file]
  while {[gets $chan line] >= 0} {
    if {![string match "*(VIOLATED)" [string trim $line]]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
      error "global route $label: line not read in $file: $line"
    }
    set slash [string last / $name]
    if {$slash < 0} {
      if {[get_ports -quiet $name] eq ""} {
        error "global route $label: $name in $file is neither a pin nor a port"
      }
      lappend ports $name
      continue
    }
    # the database keeps the brackets of instance names escaped, as the netlist has them
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "global route $label: no instance for $name in $file"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr clock
    } else {
      incr rest
    }
  }
  close $chan
  puts "global route $label: inside the ${::grt_slew_margin}% slew margin $rest pins, $clock on clock nets, [llength $ports] output ports"
  return [list $rest $clock $ports]
}

# Clock nets first. On the stage's routing of every net at once, the signals' congestion in the lane
# column pushed clock nets round it: whole regions of the tree arrived up to 40 ps late, and a region
# net's taps went over the slew limit (runs/clock_tree.rst). The router routes a net again only when its
# pins change, and keeps every other net's wires on its grid. So in a first incremental round every
# clock and signal net gives up its pins for the moment, which takes every route off the grid; in a
# second the clock pins come back, and the clock nets are routed with only each other's wires on the
# grid; in a third the signal pins come back, and the signal nets are routed around the clock routes.
# (Reading the clock routes in from a routing of their own, with grt::read_segments, left the router's
# grid empty for the repairs' incremental routing that followed; runs/clock_tree.rst.)

# planar length of the clock nets' global routes in um, from the router's segments
proc grt_clock_length {path} {
  grt::write_segments $path
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clock [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock [$net getName] 1
    }
  }
  set length 0
  set nets 0
  set chan [open $path]
  while {[gets $chan name] >= 0} {
    if {[gets $chan open] < 0 || $open ne "("} {
      error "global route: $path: no segment list after $name"
    }
    set counted [dict exists $clock $name]
    incr nets $counted
    while {1} {
      if {[gets $chan line] < 0} {
        error "global route: $path ends inside the segments of $name"
      }
      if {$line eq ")"} {
        break
      }
      if {$counted} {
        if {[llength $line] != 6} {
          error "global route: $path: segment line not read: $line"
        }
        lassign $line x1 y1 l1 x2 y2 l2
        if {$l1 eq $l2} {
          set length [expr {$length + abs($x1 - $x2) + abs($y1 - $y2)}]
        }
      }
    }
  }
  close $chan
  if {$nets != [dict size $clock]} {
    error "global route: $path holds $nets of [dict size $clock] clock nets"
  }
  return [expr {double($length) / $dbu}]
}

proc grt_clock_first {} {
  set block [ord::get_db_block]
  set clocks {}
  set signals {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend clocks $net
    } else {
      lappend signals $net
    }
  }
  set before [grt_clock_length $::env(RESULTS_DIR)/5_1_grt_all.segments]

  global_route -start_incremental
  set clock_pins {}
  foreach net $clocks {
    foreach iterm [$net getITerms] {
      lappend clock_pins $iterm $net
      $iterm disconnect
    }
  }
  set signal_pins {}
  foreach net $signals {
    foreach iterm [$net getITerms] {
      lappend signal_pins $iterm $net
      $iterm disconnect
    }
  }
  global_route -end_incremental

  global_route -start_incremental
  foreach {iterm net} $clock_pins {
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file ${::grt_congestion}_clock_nets.rpt
  set alone [grt_clock_length $::env(RESULTS_DIR)/5_1_grt_clock.segments]

  global_route -start_incremental
  foreach {iterm net} $signal_pins {
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file ${::grt_congestion}_signal_nets.rpt
  set after [grt_clock_length $::env(RESULTS_DIR)/5_1_grt_clock_first.segments]
  # Pins taken off and put back outside the resizer leave its estimate of global-route parasitics
  # inconsistent, and the next repair stops with EST-0104 however often that estimate is made again.
  # An estimate from placement in between clears it (runs/clock_tree/est_state_gcd.tcl on the flow's
  # small example design: EST-0104 without it, none with it, none without the rounds).
  estimate_parasitics -placement
  if {abs($after - $alone) > 0.001} {
    error [format "global route: clock routes changed when the signal nets were routed again (%.1f um, then %.1f um)" $alone $after]
  }
  puts [format "global route: %d clock nets routed again alone, %.1f um (%.1f um when every net was routed at once); %d pins of %d signal nets then connected again and routed" \
    [llength $clocks] $alone $before [expr {[llength $signal_pins] / 2}] [llength $signals]]
}

grt_clock_first

# constraints as the repair sessions read them (the port registers' arrivals come from the
# constraints' own procedures)
# the port budgets' reference registers are chosen when the constraints are read, so the wires are
# estimated first (runs/flow_timing.rst)
estimate_parasitics -global_routing
eco_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
grt_report "first routing"

# the tree on the global routes, against its placement estimate (runs/clock_tree.rst)
source flow/clock_tree.tcl
clock_tree::summary core_clk "global route"

# the port registers' clocks were set after the tree (flow/cts.tcl); measured here on
# global-route parasitics
port_clock::report "global route"

# The clock tree's cells are held where the tree put them. When legalisation moved them, their wires
# were routed again and hold at SS fell from -38.8 to -79.9 ps (runs/run8_global_route.rst).
set firm 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
      [$iterm getInst] setPlacementStatus FIRM
      incr firm
    }
  }
}
puts "global route: $firm clock tree cells held in place"

# repair_design leaves the nets from the output buffers to the ports as they are, so the buffer of
# each output port inside the margin goes to BUFx6f of its flavour
proc grt_output_drivers {ports label} {
  set count 0
  foreach name $ports {
    if {[get_property [get_ports $name] direction] ne "output"} {
      continue
    }
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set iname [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^BUFx(2|3|4)[a-z]*_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
        replace_cell [get_cells [string map {[ \\[ ] \\]} $iname]] BUFx6f_ASAP7_75t_$flavour
        puts "global route $label: $iname for port $name from $master to BUFx6f_ASAP7_75t_$flavour"
        incr count
      }
    }
  }
  return $count
}

# Routing took up to 24 ps of hold from scan shift inputs (SI) whose launch and capture part high in
# release run 4's tree, 19 ps of it in the clock, and up to 19 ps from those below one gate, 10 ps in the
# clock (runs/scan_hold_movement.rst). A hold buffer cannot be added to the routed block within this
# machine's memory (runs/run8_hold_eco.rst), so each SI pin whose flops hang below different taps gets a
# chain of hold buffers here under ::grt_scan_hold_margin at any corner. Below one tap the hold repair's
# own margin applies. The shift path is one flop to the next, so the chains cost no setup.
proc grt_scan_hold {label} {
  set plans [eco_local::hold_plan $label $::grt_scan_hold_margin $::grt_setup_margin eco_local::scan_across_taps]
  set inserted [eco_local::hold_insert $plans]
  puts "global route $label: $inserted hold buffers at [llength $plans] scan shift inputs across taps under $::grt_scan_hold_margin ps"
}

# rounds of slew and capacitance, setup and hold until all are met, at most five
set round 0
while {1} {
  incr round
  grt_repair_design design_$round
  log_cmd repair_timing -setup -setup_margin $::grt_setup_margin -repair_tns 100
  grt_legalise setup_$round
  grt_report "setup $round"
  # the setup margin keeps hold buffers off the row buffers' address and data inputs, which need it
  log_cmd repair_timing -hold -hold_margin $::grt_hold_margin -setup_margin $::grt_setup_margin
  grt_scan_hold scan_hold_$round
  grt_legalise hold_$round
  grt_report "hold $round"
  set left [lindex [grt_margin_pins round_$round] 0]
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
  puts [format "global route round %d: %d slew pins of the slew repair's inside the %d%% margin, setup WNS %.1f ps at SS, hold WNS %.1f ps" \
    $round $left $::grt_slew_margin [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  if {($left == 0 && $setup >= 0 && $hold >= 0) || $round == 5} {
    break
  }
}

# The hold repair sizes cells down as well as buffering and can leave a slew miss behind the round's
# slew repair, so slew and capacitance are repaired last while pins are left inside the margin.
set last 0
while {$left > 0 && $last < 4} {
  incr last
  grt_repair_design last_$last
  set left [lindex [grt_margin_pins last_$last] 0]
}

# The output ports' buffers go last of all. A cell swapped outside the resizer's own moves leaves its
# parasitics inconsistent, and its next repair stops with EST-0104.
if {[grt_output_drivers [lindex [grt_margin_pins outputs] 2] outputs] > 0} {
  grt_legalise outputs
  grt_report outputs
}
grt_margin_pins final
port_clock::report final
