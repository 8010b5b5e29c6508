# Global-route stage, after the first global routing (POST_GLOBAL_ROUTE_TCL): rounds of slew and
# capacitance, setup, then hold repaired on global-route parasitics, with margins, each followed by
# the legalisation and incremental routing of what it changed, until a round ends with all three met.
#
# Run 7's route stage left 471 slew pins (worst 821 ps) and -160.8 ps of setup at SS, where its
# global-route stage had met both (runs/run7_route.rst). Two causes: the flow's stage repaired slew
# before its last incremental routing and its timing repair, and nothing repaired slew after them;
# and its estimate carried 9% less wire capacitance than the extraction over all nets and 16% less
# over nets longer than 40 um. The estimate's per-layer values are now fitted to an extraction of
# this design (flow/rc/layer_rc.tcl, read by flow/parasitics.tcl), the flow's own repairs here are
# skipped (flow/global_route.tcl sets SKIP_INCREMENTAL_REPAIR) and this script makes them in order.
#
# Margins. After the fit, the extraction of the reference block over the estimate has a median of
# 1.03 to 1.05 and a 95th percentile of 1.17 to 1.27 in capacitance on nets over 20 um, and 1.01 to
# 1.02 and 1.17 to 1.23 in resistance (runs/rc_calibration.rst); slew grows with both, so slew and
# capacitance are repaired 25% inside their limits. Long nets are buffered at ::rc_max_wire_length.
# Setup is repaired 25 ps past zero at SS, about 2.5% of the period, for the estimate's remaining
# error on a path's few long nets; hold 10 ps past zero at FF, where the routed block of run 7 missed
# by 19.6 ps against 5 ps repaired here, and without taking setup slack under the setup margin, so
# that the hold buffers on the row buffers' address and data inputs leave their setup room.
#
# The port registers' clock step (flow/port_clock.tcl) ran in the ECO on the routed block until
# release 1.0, where moving its clock nets meant routing the block again. It now runs after the tree
# (flow/post_cts.tcl), and the routed block's clocks class is measured as it comes out of the router.
# Run here first, after global routing, it set the port registers within 20.9 ps of the mean, but the
# resizer's next repair stopped with EST-0104 on the nets that it had made through the database
# (run 8's second try, 5_1_grt.log).

source flow/eco_common.tcl
source flow/eco_local.tcl
source flow/port_clock.tcl

# (the flow sources this script inside a procedure, so its settings are global by name)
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

# constraints as the repair sessions read them (the port registers' arrivals come from the
# constraints' own procedures)
eco_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
grt_report "first routing"

# the port registers' clocks were set after the tree (flow/post_cts.tcl); measured here on
# global-route parasitics
port_clock::report "global route"

# The clock tree's cells stay where the tree put them. In run 8's first full try, the legalisation
# after the first slew repair (3,391 buffers, cells moved up to 12.6 um) took hold at SS from -38.8
# to -79.9 ps and at FF from -47.0 to -85.6 ps with no change to the tree's netlist: the moves
# reached the clock buffers, and their wires were routed again.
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

# Output ports: repair_design leaves the nets from the output buffers to the ports as they are, and
# in run 8's fifth try five of them ended the stage inside the slew margin (dec_word[6] at 326.9 ps:
# a BUFx2 placed 125 um from its port). After the last repair, the buffer of each output port inside
# the margin goes to BUFx6f of its flavour.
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

# Scan shift inputs across clock gates. Every hold miss of run 8's fifth try on the router's database
# was on a scan shift input (SI) whose launching flop (or port) sits below another clock gate than the
# capturing flop: 23 endpoints down to -40.1 ps at FF, six of them still under zero after the swaps of
# flow/eco_vt.tcl (-27.6 ps, a capture clock 79 ps after the launch one on two gates of lanes 6 and
# 8). Routing moved those paths more than others: over the SI endpoints within 80 ps of a miss, the
# routed block's hold slack (sign-off's extraction) less this stage's (its report, from the written
# database) was -28.5 ps at worst, -14.8 ps at the 1st percentile and -9.2 ps at the 5th on 2,141
# endpoints across gates, and -16.6, -5.4 and -2.0 ps on 15,281 below one gate
# (runs/run8_hold_eco.rst). A hold buffer cannot be added to the routed block on this machine: the
# detailed router with the block's wires kept, or held as obstructions, went over 37 GB within its
# first pass (same record). So each SI pin across gates under ::grt_scan_hold_margin at any corner
# gets a chain of hold buffers at the pin (flow/eco_local.tcl), as long as the miss needs at the
# fastest buffer delay. An SI pin's setup slack is most of the period, as the shift path is one flop's
# output to the next flop's input, so the chains cost no setup. The margin, 30 ps, covers the worst
# difference measured.
proc grt_scan_hold {label} {
  set plans [eco_local::hold_plan $label $::grt_scan_hold_margin $::grt_setup_margin eco_local::scan_across_gates]
  set inserted [eco_local::hold_insert $plans]
  puts "global route $label: $inserted hold buffers at [llength $plans] scan shift inputs across clock gates under $::grt_scan_hold_margin ps"
}

# Rounds of slew and capacitance, setup, then hold, each followed by the legalisation and
# incremental routing of what it changed, until the round ends with no slew pin inside the margin,
# setup met at SS and hold met at every corner, at most five rounds. In run 8's fifth try the repairs
# ran once each and the slew repair then ran alone for four rounds: it left 14 pins inside the margin
# (5 of them output ports), and its legalisations moved registers whose clock wires were routed again,
# which took hold at FF from -9.9 ps back to -31.8 ps on scan shift paths between gated branches.
set round 0
while {1} {
  incr round
  grt_repair_design design_$round
  log_cmd repair_timing -setup -setup_margin $::grt_setup_margin -repair_tns 100
  grt_legalise setup_$round
  grt_report "setup $round"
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
# The hold repair sizes cells down as well as buffering, and in run 8's sixth try its last round
# left a slew pin over 320 ps behind the round's slew repair (369.7 ps at lambda_term[63] of lane 3).
# When the rounds end by their limit with slew pins inside the margin, slew and capacitance are
# repaired again, last, until none is left inside the margin (at most four passes).
set last 0
while {$left > 0 && $last < 4} {
  incr last
  grt_repair_design last_$last
  set left [lindex [grt_margin_pins last_$last] 0]
}
# The output ports' buffers last of all: a cell swapped outside the resizer's own moves leaves its
# parasitics state inconsistent for the resizer's next repair (EST-0104 in run 8's seventh try, in
# the setup repair after this step), so nothing is repaired after it.
if {[grt_output_drivers [lindex [grt_margin_pins outputs] 2] outputs] > 0} {
  grt_legalise outputs
  grt_report outputs
}
grt_margin_pins final
port_clock::report final
