# ECO on the routed block without routing: cells swapped between threshold-voltage flavours.
#
# Release 1.0's ECO timed the block on the extraction where wires stayed and on a placement estimate
# where they were routed again, and the routing then gave some nets more wire than either. On run 7
# (ECO of d80ea89), 745 nets that it read back from the extraction were routed again because a cell
# on them was resized, and came out up to 16.0 fF above it; the output paths of dec_data[87], [83]
# and [72] ran through three of them and missed setup by up to 100.6 ps at SS, where the ECO had read
# at least +10.0 ps.
#
# This stage repairs what is left on the extraction of the routed block itself. The kit's R, L and SL
# flavours of a cell share one layout apart from their implant layers (same outline and pins), so a
# swap changes no wire: the extraction stays valid and nothing is routed again.
# - setup: every cell on the worst path to each endpoint under the setup margin at SS goes one flavour
#   faster (R to L, L to SL);
# - slew: the driver of each net with a slew miss at SS goes one flavour faster;
# - hold: on the worst path to each endpoint under the hold margin at FF, the cell with the most setup
#   slack at FF goes one flavour slower (SL to L, L to R).
# A cell whose pins lose hold slack below the hold margin (setup and slew swaps) or setup slack below
# the setup margin (hold swaps), and below what they had, is swapped back and not tried again. Clock
# gates are not swapped (their delay is clock latency), nor are cells without a twin (the SRAMs).
#
# Each corner is timed as sign-off times it, in a session of its own (flow/eco_common.tcl), so the
# stage alternates sessions at SS (setup and slew rounds) and at FF (hold rounds). Each starts from the
# routed block with the swaps so far, and first times the swaps of the session before at its own
# corner, under the same rule of swapping back. The stage ends after a session that changes no swap,
# at the earliest after one at each corner. Release run 4's single session, with both corners loaded
# and the constraints read before the extraction, read hold -0.4 ps at FF at the D input of
# u_front_end.u_line_input.line_data[83], where sign-off read +13.4 ps (runs/flow_timing.rst).
#
# Reads 5_5_eco_routed.odb and writes the swaps to 5_6_eco_vt_swaps.txt (one line each: instance,
# tab, new master), the extraction to 5_6_eco_vt.spef, and the slack of every endpoint after the last
# session at each corner to 5_6_eco_vt_slack_CORNER.tsv; 5_6_eco_vt_state.txt carries the swaps from
# one session to the next. flow/eco_vt_apply.tcl then makes the swaps on 5_5_eco_routed.odb as the
# router wrote it and writes 5_6_eco_vt.odb. The extraction puts every net's wire into one ordered
# path, and a database written after it carried wire ends that its DEF does not give: the GDS of the
# release run of 4ac4e95, streamed from that DEF, lost them, and sign-off's drc and lvs failed (21,667
# V1 enclosures by M2 among others; runs/run7_eco4.rst).
#
# On run 7, the timer's own worst slack after swaps in place (sta::worst_slack_scene, report_tns) read
# -579.2 ps while report_checks gave +10.2 ps in every path group, so the stage's figures are taken
# from the paths to every endpoint.

source flow/eco_common.tcl

namespace eval eco_vt {
  variable setup_margin [expr {[info exists ::env(ECO_VT_SETUP_MARGIN)] ? $::env(ECO_VT_SETUP_MARGIN) : 10.0}]
  variable hold_margin [expr {[info exists ::env(ECO_VT_HOLD_MARGIN)] ? $::env(ECO_VT_HOLD_MARGIN) : 3.0}]
  variable rounds 8
  variable sessions 6
  variable order {R L SL}
  variable state $::env(RESULTS_DIR)/5_6_eco_vt_state.txt
  # instances swapped back once: not tried again
  variable banned [dict create]
  # instances swapped in this session, with their master before it
  variable fresh [dict create]
}

# the twin of MASTER one flavour faster (step 1) or slower (step -1), or "NULL"
proc eco_vt::twin {master step} {
  variable order
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set index [expr {[lsearch -exact $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

# 1 when NEW is a faster flavour than OLD, -1 when slower
proc eco_vt::direction {old new} {
  variable order
  regexp {_(R|L|SL)$} $old -> from
  regexp {_(R|L|SL)$} $new -> to
  return [expr {[lsearch -exact $order $to] > [lsearch -exact $order $from] ? 1 : -1}]
}

proc eco_vt::swappable {inst} {
  variable banned
  set name [[$inst getMaster] getName]
  return [expr {![dict exists $banned [$inst getName]] && ![string match ICG* $name]}]
}

# worst slack (ps) over the pins of INST, min (hold) or max (setup)
proc eco_vt::pin_slack {inst min_max} {
  set worst 1e9
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [$inst getName]]]
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# worst slack (ps) of the session's paths, min (hold) or max (setup)
proc eco_vt::worst {min_max} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# instances on the worst path to each endpoint under MARGIN (ps); paths are read before any pin
# query, which frees them
proc eco_vt::path_insts {min_max margin} {
  set block [ord::get_db_block]
  set paths {}
  foreach path [find_timing_paths -path_delay $min_max -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set names {}
    foreach point [get_property $path points] {
      # (a port has no instance)
      if {![catch {sta::sta_to_db_pin [get_property $point pin]} iterm] && $iterm ne "NULL"} {
        set inst [$iterm getInst]
        lappend names [$inst getName]
      }
    }
    lappend paths [lsort -unique $names]
  }
  set result {}
  foreach names $paths {
    set insts {}
    foreach name $names {
      lappend insts [$block findInst $name]
    }
    lappend result $insts
  }
  return $result
}

# Swaps each instance of PLAN (pairs of instance and new master) and swaps back, banned, those whose
# pins' slack of the other kind (min for a faster flavour, max for a slower one) falls below its
# margin and below what it was; returns the swaps kept and swapped back. With RECORD, a kept swap is
# recorded for the next session to time at its corner.
proc eco_vt::apply {label plan {record 1}} {
  variable setup_margin
  variable hold_margin
  variable banned
  variable fresh
  # slacks read before any swap, so that timing is updated once
  set done {}
  foreach entry $plan {
    lassign $entry inst master
    set old [[$inst getMaster] getName]
    set guard [expr {[direction $old [$master getName]] > 0 ? "min" : "max"}]
    lappend done [list $inst $old $guard [pin_slack $inst $guard]]
  }
  foreach entry $plan {
    lassign $entry inst master
    $inst swapMaster $master
  }
  set kept 0
  set back 0
  foreach entry $done {
    lassign $entry inst old guard before
    set floor [expr {$guard eq "min" ? $hold_margin : $setup_margin}]
    set after [pin_slack $inst $guard]
    if {$after < $floor && $after < $before} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      dict set banned [$inst getName] 1
      incr back
    } else {
      if {$record && ![dict exists $fresh [$inst getName]]} {
        dict set fresh [$inst getName] $old
      }
      incr kept
    }
  }
  puts "eco vt $label: $kept swaps kept, $back swapped back"
  return [list $kept $back]
}

# the cells of INSTS that have a twin STEP away, with the twin
proc eco_vt::plan {insts step} {
  set plan {}
  foreach inst $insts {
    set twin [twin [$inst getMaster] $step]
    if {$twin ne "NULL" && [swappable $inst]} {
      lappend plan [list $inst $twin]
    }
  }
  return $plan
}

proc eco_vt::setup_round {label} {
  variable setup_margin
  set insts [dict create]
  foreach path [path_insts max $setup_margin] {
    foreach inst $path {
      dict set insts [$inst getName] $inst
    }
  }
  puts "eco vt $label: [dict size $insts] cells on the worst paths of endpoints under $setup_margin ps"
  return [lindex [apply $label [plan [dict values $insts] 1]] 0]
}

proc eco_vt::hold_round {label} {
  variable hold_margin
  set insts [dict create]
  foreach path [path_insts min $hold_margin] {
    # the cell with the most setup slack that has a slower twin
    set best ""
    set most -1e9
    foreach inst $path {
      if {[twin [$inst getMaster] -1] eq "NULL" || ![swappable $inst]} {
        continue
      }
      set slack [pin_slack $inst max]
      if {$slack > $most} {
        set most $slack
        set best $inst
      }
    }
    if {$best ne ""} {
      dict set insts [$best getName] $best
    }
  }
  puts "eco vt $label: [dict size $insts] cells chosen on the worst paths of endpoints under $hold_margin ps"
  return [lindex [apply $label [plan [dict values $insts] -1]] 0]
}

# drivers of the nets with a slew miss, read from the checker's own report (written to FILE)
proc eco_vt::slew_round {label file} {
  report_check_types -max_slew -violators -no_line_splits > $file
  set stream [open $file]
  set insts [dict create]
  set pins 0
  set unparsed 0
  while {[gets $stream line] >= 0} {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
      incr unparsed
      continue
    }
    incr pins
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      incr unparsed
      continue
    }
    foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set insts [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  close $stream
  if {$unparsed > 0} {
    error "eco vt $label: $unparsed lines of $file not read"
  }
  puts "eco vt $label: $pins pins over their slew limit, [dict size $insts] drivers"
  return [lindex [apply $label [plan [dict values $insts] 1]] 0]
}

# one session at CORNER: the routed block with the swaps so far, the last session's swaps timed,
# then this corner's rounds
proc eco_vt::session {corner} {
  variable rounds
  variable state
  variable banned
  variable fresh
  set block [ord::get_db_block]
  set db [ord::get_db]

  # the state from the session before: swaps, its own swaps with the master before them, bans
  set swaps [dict create]
  set earlier [dict create]
  set first [expr {![file exists $state]}]
  if {!$first} {
    set stream [open $state]
    while {[gets $stream line] >= 0} {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        swap {dict set swaps [lindex $fields 1] [lindex $fields 2]}
        fresh {dict set earlier [lindex $fields 1] [lindex $fields 2]}
        banned {dict set banned [lindex $fields 1] 1}
        changed {}
        default {error "eco vt: line of [file tail $state] not read: $line"}
      }
    }
    close $stream
  }

  # the routed block's masters, against which the swaps are written
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [[$inst getMaster] getName]
  }

  if {$first} {
    eco_extract 5_6_eco_vt
  } else {
    read_spef $::env(RESULTS_DIR)/5_6_eco_vt.spef
  }

  # the swaps so far, the last session's own at the masters they had before it (a cell that it
  # swapped back to its routed flavour is among them)
  set targets $swaps
  dict for {name old} $earlier {
    if {![dict exists $targets $name] && [dict exists $routed $name]} {
      dict set targets $name [dict get $routed $name]
    }
  }
  dict for {name master} $targets {
    if {[dict exists $earlier $name]} {
      set master [dict get $earlier $name]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
      error "eco vt: $name or $master of [file tail $state] is not in the database"
    }
    $inst swapMaster [$db findMaster $master]
  }
  eco_corner_constraints {read_spef $::env(RESULTS_DIR)/5_6_eco_vt.spef}
  puts [format "eco vt %s, before: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst max] [worst min]]

  # the last session's swaps at this corner
  set changed 0
  if {[dict size $earlier] > 0} {
    set plan {}
    dict for {name old} $earlier {
      lappend plan [list [$block findInst $name] [$db findMaster [dict get $targets $name]]]
    }
    lassign [apply "swaps of the session before" $plan 0] kept back
    incr changed $back
  }

  if {$corner eq "slow"} {
    for {set round 1} {$round <= $rounds} {incr round} {
      set kept [setup_round "setup round $round"]
      incr kept [slew_round "slew round $round" $::env(RESULTS_DIR)/5_6_eco_vt_slew.rpt]
      incr changed $kept
      puts [format "eco vt setup round %d: setup WNS %.1f ps, hold WNS %.1f ps" $round [worst max] [worst min]]
      if {$kept == 0} {
        break
      }
    }
  } else {
    for {set round 1} {$round <= $rounds} {incr round} {
      set kept [hold_round "hold round $round"]
      incr changed $kept
      puts [format "eco vt hold round %d: setup WNS %.1f ps, hold WNS %.1f ps" $round [worst max] [worst min]]
      if {$kept == 0} {
        break
      }
    }
  }

  lassign [eco_write_slack $::env(RESULTS_DIR)/5_6_eco_vt_slack_$corner.tsv] setup setup_total hold hold_total
  puts [format "eco vt %s, after: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps; %d swaps changed" \
    $corner $setup $setup_total $hold $hold_total $changed]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1

  # the swaps against the routed masters, and the state for the next session
  set stream [open $state w]
  set output [open $::env(RESULTS_DIR)/5_6_eco_vt_swaps.txt w]
  set written 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict get $routed $name] ne $master} {
      puts $stream "swap\t$name\t$master"
      puts $output "$name\t$master"
      incr written
    }
  }
  dict for {name old} $fresh {
    puts $stream "fresh\t$name\t$old"
  }
  dict for {name _} $banned {
    puts $stream "banned\t$name"
  }
  puts $stream "changed\t$changed"
  close $stream
  close $output
  puts "eco vt $corner: $written swaps written to 5_6_eco_vt_swaps.txt, [dict size $fresh] of them new"
}

if {[info exists ::env(CORNER_SESSION)]} {
  eco_corner_load 5_5_eco_routed.odb
  eco_vt::session $::env(CORNER_SESSION)
} else {
  file delete $eco_vt::state $::env(RESULTS_DIR)/5_6_eco_vt_swaps.txt
  set corner slow
  set settled 0
  for {set session 1} {$session <= $eco_vt::sessions} {incr session} {
    eco_corner_session flow/eco_vt.tcl $corner
    set stream [open $eco_vt::state]
    set changed [lindex [regexp -inline -line {^changed\t(\d+)$} [read $stream]] 1]
    close $stream
    if {$changed eq ""} {
      error "eco vt: no count of changed swaps in [file tail $eco_vt::state]"
    }
    if {$session > 1 && $changed == 0} {
      set settled 1
      break
    }
    set corner [expr {$corner eq "slow" ? "fast" : "slow"}]
  }
  if {!$settled} {
    error "eco vt: swaps still changing after $eco_vt::sessions sessions"
  }
  puts "eco vt: settled after $session sessions"
}
